# Physical design flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_MAKE = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(THREADS)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/kfa_chip/base

.PHONY: layout-picture stage-keys synth floorplan place cts shift-hold global-route route eco port-hold reach wires supply finish stage-timing check-floorplan flow-clean seal-fill density handoff

# Repair margins of the tree and ECO stages
SHIFT_HOLD_MARGIN = 0.05
ECO_MARGIN = 0.05
ECO_DELAY_CELL_NS_slow = 0.5
ECO_DELAY_CELL_NS_fast = 0.25

# Timing ECO on the routed database, one corner and mode a round
# The check rounds at the end repair what the hold and clock rounds leave,
# and what a round's own reroute leaves, but only where extraction shows a
# miss. With the balanced clock tree the group gates see their clock before
# the registers that drive their enables, so hold buffers and rerouted wires
# on those paths can push an enable past setup at the slow corner.
ECO_ROUNDS = slow:func:setup_hold fast:func:hold fast:shift:hold slow:shift:hold typ:func:clock fast:func:hold fast:shift:hold \
             slow:func:setup_check fast:func:hold_check slow:func:setup_check fast:func:hold_check

# A stage is kept only while the content of its inputs, the thread count and
# the tools are those that built it. File dates are not used, because a new
# checkout or a restored build folder changes them. Each stage is marked once
# it has finished.
STAGE_KEYS = $(PYTHON) flow/stage_keys.py --work $(FLOW_WORK) --threads $(THREADS) --rounds "$(ECO_ROUNDS)" \
  --cts-settings "shift_hold_margin=$(SHIFT_HOLD_MARGIN)" \
  --eco-settings "margin=$(ECO_MARGIN) delay_slow=$(ECO_DELAY_CELL_NS_slow) delay_fast=$(ECO_DELAY_CELL_NS_fast)"

stage-keys:
	@if [ -z "$(STAGE_KEYS_READY)" ]; then $(STAGE_KEYS) prepare; fi

synth: | stage-keys
	$(FLOW_MAKE) synth
	@$(STAGE_KEYS) mark synth

floorplan: | stage-keys
	$(FLOW_MAKE) floorplan
	@$(STAGE_KEYS) mark synth floorplan

place: | stage-keys
	$(FLOW_MAKE) place
	@$(STAGE_KEYS) mark synth floorplan place

cts: place
	$(FLOW_MAKE) cts
	$(MAKE) --no-print-directory STAGE_KEYS_READY=1 shift-hold
	@$(STAGE_KEYS) mark cts

# Hold repair in scan shift, on the tree's database
shift-hold: $(FLOW_RESULTS)/4_2_shift_hold.odb

$(FLOW_RESULTS)/4_2_shift_hold.odb: $(FLOW_RESULTS)/4_1_cts.odb constraints/shift.sdc constraints/common.tcl flow/shift_hold.tcl \
  flow/spare_reach.tcl flow/spare_mix.tcl flow/clusters.tcl
	cd $(FLOW_WORK) && RESULTS_DIR=$(FLOW_RESULTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  KFA_SHIFT_SDC_FILE=$(CURDIR)/constraints/shift.sdc HOLD_SLACK_MARGIN=$(SHIFT_HOLD_MARGIN) \
	  DONT_USE_CELLS="sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*" \
	  openroad -exit -no_splash -threads $(THREADS) $(CURDIR)/flow/shift_hold.tcl \
	  > $(FLOW_WORK)/logs/ihp-sg13g2/kfa_chip/base/4_2_shift_hold.log 2>&1
	cp $@ $(FLOW_RESULTS)/4_cts.odb

global-route: cts
	$(FLOW_MAKE) $(FLOW_RESULTS)/5_1_grt.odb
	@$(STAGE_KEYS) mark grt

route: global-route
	$(FLOW_MAKE) route
	@$(STAGE_KEYS) mark route

eco: route $(FLOW_RESULTS)/5_4_eco.odb

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_3_fillcell.odb flow/eco.tcl flow/eco_extract.tcl constraints/func.sdc constraints/shift.sdc constraints/common.tcl
	@input=$(FLOW_RESULTS)/5_3_fillcell.odb; round=1; \
	for entry in $(ECO_ROUNDS); do \
	  IFS=: read corner mode repair <<< "$$entry"; \
	  output=$(FLOW_RESULTS)/5_4_eco_$$round.odb; \
	  if [ -f $$output ]; then \
	    echo "eco: round $$round kept"; input=$$output; round=$$((round + 1)); continue; \
	  fi; \
	  echo "eco: round $$round, $$repair in $$mode at $$corner"; \
	  ECO_INPUT=$$input ECO_CORNER=$$corner ECO_SPEF=$(FLOW_RESULTS)/5_4_eco_$$round.spef \
	    openroad -exit -no_splash -threads $(THREADS) $(CURDIR)/flow/eco_extract.tcl \
	    > $(FLOW_WORK)/logs/ihp-sg13g2/kfa_chip/base/5_4_eco_$$round.extract.log 2>&1 || exit 1; \
	  ECO_CORNER=$$corner ECO_MODE=$$mode ECO_REPAIR=$$repair ECO_MARGIN=$(ECO_MARGIN) \
	    ECO_DELAY_CELL_NS=$$( [ $$corner = slow ] && echo $(ECO_DELAY_CELL_NS_slow) || echo $(ECO_DELAY_CELL_NS_fast) ) \
	    ECO_INPUT=$$input ECO_OUTPUT=$$output ECO_SPEF=$(FLOW_RESULTS)/5_4_eco_$$round.spef ECO_SDC=$(CURDIR)/constraints/$$mode.sdc \
	    ECO_REPORT_DIR=$(FLOW_WORK)/reports/ihp-sg13g2/kfa_chip/base \
	    FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	    DONT_USE_CELLS="sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*" \
	    openroad -exit -no_splash -threads $(THREADS) $(CURDIR)/flow/eco.tcl \
	    > $(FLOW_WORK)/logs/ihp-sg13g2/kfa_chip/base/5_4_eco_$$round.log 2>&1 || exit 1; \
	  grep "^worst slack\|^eco:" $(FLOW_WORK)/logs/ihp-sg13g2/kfa_chip/base/5_4_eco_$$round.log; \
	  $(STAGE_KEYS) mark eco_$$round || exit 1; \
	  input=$$output; round=$$((round + 1)); \
	done; \
	cp $$input $@
	@$(STAGE_KEYS) mark eco

# Hold at the link transmit outputs, at the fast corner in func
port-hold: eco $(FLOW_RESULTS)/5_4_port_hold.odb

$(FLOW_RESULTS)/5_4_port_hold.odb: $(FLOW_RESULTS)/5_4_eco.odb flow/port_hold.tcl flow/eco_extract.tcl constraints/func.sdc
	ECO_INPUT=$< ECO_CORNER=fast ECO_SPEF=$(FLOW_RESULTS)/5_4_port_hold.spef \
	  openroad -exit -no_splash -threads $(THREADS) $(CURDIR)/flow/eco_extract.tcl \
	  > $(FLOW_WORK)/logs/ihp-sg13g2/kfa_chip/base/5_4_port_hold.extract.log 2>&1
	ECO_INPUT=$< ECO_OUTPUT=$@ ECO_SPEF=$(FLOW_RESULTS)/5_4_port_hold.spef ECO_SDC=$(CURDIR)/constraints/func.sdc \
	  ECO_MARGIN=$(ECO_MARGIN) ECO_DELAY_CELL_NS=$(ECO_DELAY_CELL_NS_fast) \
	  ECO_REPORT_DIR=$(FLOW_WORK)/reports/ihp-sg13g2/kfa_chip/base \
	  FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  openroad -exit -no_splash -threads $(THREADS) $(CURDIR)/flow/port_hold.tcl \
	  > $(FLOW_WORK)/logs/ihp-sg13g2/kfa_chip/base/5_4_port_hold.log 2>&1
	grep "^worst slack\|^port hold:" $(FLOW_WORK)/logs/ihp-sg13g2/kfa_chip/base/5_4_port_hold.log
	@$(STAGE_KEYS) mark port_hold

# Spare reach and tie spans of the cells that the repairs leave
reach: port-hold $(FLOW_RESULTS)/5_4_reach.odb

$(FLOW_RESULTS)/5_4_reach.odb: $(FLOW_RESULTS)/5_4_port_hold.odb flow/reach_repair.tcl flow/spare_mix.tcl flow/clusters.tcl flow/fastroute.tcl
	REACH_INPUT=$< REACH_OUTPUT=$@ REACH_REPORT_DIR=$(FLOW_WORK)/reports/ihp-sg13g2/kfa_chip/base FLOW_DIR=$(CURDIR)/flow \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  openroad -exit -no_splash -threads $(THREADS) $(CURDIR)/flow/reach_repair.tcl \
	  > $(FLOW_WORK)/logs/ihp-sg13g2/kfa_chip/base/5_4_reach.log 2>&1
	grep "^reach:" $(FLOW_WORK)/logs/ihp-sg13g2/kfa_chip/base/5_4_reach.log
	@$(STAGE_KEYS) mark reach

# Open nets in the extracted wires, rerouted until every network is whole
wires: reach $(FLOW_RESULTS)/5_4_wires.odb

$(FLOW_RESULTS)/5_4_wires.odb: $(FLOW_RESULTS)/5_4_reach.odb flow/wire_repair.tcl flow/open_nets.py flow/eco_extract.tcl
	@input=$<; \
	for pass in 1 2 3 4; do \
	  ECO_INPUT=$$input ECO_CORNER=typ ECO_SPEF=$(FLOW_RESULTS)/5_4_wires_$$pass.spef \
	    openroad -exit -no_splash -threads $(THREADS) $(CURDIR)/flow/eco_extract.tcl \
	    > $(FLOW_WORK)/logs/ihp-sg13g2/kfa_chip/base/5_4_wires_$$pass.extract.log 2>&1 || exit 1; \
	  $(PYTHON) flow/open_nets.py $(FLOW_RESULTS)/5_4_wires_$$pass.spef > $(FLOW_RESULTS)/5_4_wires_$$pass.nets || exit 1; \
	  echo "wires: pass $$pass, $$(wc -l < $(FLOW_RESULTS)/5_4_wires_$$pass.nets) open nets"; \
	  if [ ! -s $(FLOW_RESULTS)/5_4_wires_$$pass.nets ]; then cp $$input $@; break; fi; \
	  if [ $$pass = 4 ]; then echo "wires: nets still open after 3 reroutes"; exit 1; fi; \
	  WIRE_PASS=$$pass WIRE_INPUT=$$input WIRE_OUTPUT=$(FLOW_RESULTS)/5_4_wires_$$pass.odb WIRE_NETS=$(FLOW_RESULTS)/5_4_wires_$$pass.nets \
	    WIRE_REPORT_DIR=$(FLOW_WORK)/reports/ihp-sg13g2/kfa_chip/base FLOW_DIR=$(CURDIR)/flow \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	    openroad -exit -no_splash -threads $(THREADS) $(CURDIR)/flow/wire_repair.tcl \
	    > $(FLOW_WORK)/logs/ihp-sg13g2/kfa_chip/base/5_4_wires_$$pass.log 2>&1 || exit 1; \
	  grep "^wire repair:" $(FLOW_WORK)/logs/ihp-sg13g2/kfa_chip/base/5_4_wires_$$pass.log; \
	  input=$(FLOW_RESULTS)/5_4_wires_$$pass.odb; \
	done
	@$(STAGE_KEYS) mark wires

# Supply connections of the cells added after the grid
supply: wires $(FLOW_RESULTS)/5_5_supply.odb

$(FLOW_RESULTS)/5_5_supply.odb: $(FLOW_RESULTS)/5_4_wires.odb flow/supply_connect.tcl
	SUPPLY_INPUT=$< SUPPLY_OUTPUT=$@ openroad -exit -no_splash $(CURDIR)/flow/supply_connect.tcl \
	  > $(FLOW_WORK)/logs/ihp-sg13g2/kfa_chip/base/5_5_supply.log 2>&1
	grep "^supply:" $(FLOW_WORK)/logs/ihp-sg13g2/kfa_chip/base/5_5_supply.log
	cp $@ $(FLOW_RESULTS)/5_route.odb
	@$(STAGE_KEYS) mark supply

finish: supply
	$(FLOW_MAKE) finish
	@$(STAGE_KEYS) mark finish

check-floorplan:
	openroad -python -exit -no_splash $(CURDIR)/scripts/check_floorplan.py --stitched $(FLOW_RESULTS)/3_place.odb

flow-clean:
	$(FLOW_MAKE) clean_all

# Timing of a stage, one session for each mode and corner
STAGE ?= place
STAGE_DB_place = 3_place.odb
STAGE_DB_cts = 4_cts.odb
STAGE_DB_grt = 5_1_grt.odb
STAGE_DB_route = 5_route.odb
STAGE_DB_final = 6_final.odb
STAGE_DB_eco1 = 5_4_eco_1.odb
PARASITICS_place = placement
PARASITICS_cts = tree
PARASITICS_grt = global_route
PARASITICS_route = routed
PARASITICS_final = routed
PARASITICS_eco1 = routed

stage-timing:
	@mkdir -p $(FLOW_WORK)/timing
	@if [ $(PARASITICS_$(STAGE)) = routed ]; then for corner in slow fast; do \
	  ECO_INPUT=$(FLOW_RESULTS)/$(STAGE_DB_$(STAGE)) ECO_CORNER=$$corner ECO_SPEF=$(FLOW_WORK)/timing/$(STAGE)_$$corner.spef \
	    openroad -exit -no_splash -threads 4 $(CURDIR)/flow/eco_extract.tcl > $(FLOW_WORK)/timing/$(STAGE)_$$corner.extract.log 2>&1 & \
	done; wait; fi
	@for mode in func mbist shift; do for corner in slow fast; do \
	  log=$(FLOW_WORK)/timing/$(STAGE)_$${mode}_$${corner}.log; \
	  MODE=$$mode CORNER=$$corner STAGE_SPEF=$(FLOW_WORK)/timing/$(STAGE)_$$corner.spef STAGE_DB=$(FLOW_RESULTS)/$(STAGE_DB_$(STAGE)) PARASITICS=$(PARASITICS_$(STAGE)) \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	    openroad -exit -no_splash -threads 2 $(CURDIR)/scripts/stage_timing.tcl > $$log 2>&1 & \
	done; done; wait
	@for mode in func mbist shift; do for corner in slow fast; do \
	  log=$(FLOW_WORK)/timing/$(STAGE)_$${mode}_$${corner}.log; \
	  grep -q "^worst slack min" $$log || { echo "stage-timing: $$log has no result"; exit 1; }; \
	  echo "$(STAGE) $$mode $$corner: $$(grep -E '^worst slack|^tns' $$log | tr '\n' ' ')"; \
	done; done

# Seal ring and fill, then the kit's density rules on the result
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DENSITY_THREADS ?= 3

seal-fill: $(FLOW_RESULTS)/6_sealed.gds

$(FLOW_RESULTS)/6_sealed.gds: $(FLOW_RESULTS)/6_final.gds $(CURDIR)/flow/seal_fill.py
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(CURDIR)/flow/seal_fill.py \
	  -rd input=$< -rd output=$(FLOW_RESULTS)/6_sealed.partial.gds
	mv $(FLOW_RESULTS)/6_sealed.partial.gds $@
	@$(STAGE_KEYS) mark seal

density: $(FLOW_RESULTS)/6_sealed.gds
	rm -rf $(FLOW_WORK)/density
	python3 $(KIT_KLAYOUT)/tech/drc/run_drc.py --path=$< --topcell=kfa_chip --run_dir=$(FLOW_WORK)/density \
	  --density_only --density_thr=$(DENSITY_THREADS) --mp=1 > $(FLOW_WORK)/density.log 2>&1; \
	  status=$$?; grep -oE "[A-Za-z0-9]+ +Density % = .*|Violated rules.*|Check Passed.*" $(FLOW_WORK)/density.log; \
	  if [ $$status -ne 0 ]; then echo "density: FAIL (status $$status, log $(FLOW_WORK)/density.log)"; exit 1; fi; \
	  echo "density: PASS"

# Hand-off views: sealed GDS, abstract, netlists, timing models, parasitics
# and constraints of every corner
HANDOFF_DIR = $(CURDIR)/build/handoff
HANDOFF_CORNERS = slow typ fast

handoff: $(FLOW_RESULTS)/6_sealed.gds
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_RESULTS)/6_sealed.gds $(HANDOFF_DIR)/kfa_chip.gds
	cp constraints/func.sdc constraints/mbist.sdc constraints/shift.sdc constraints/common.tcl $(HANDOFF_DIR)/
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: $$corner parasitics"; \
	  ECO_INPUT=$(FLOW_RESULTS)/6_final.odb ECO_CORNER=$$corner ECO_SPEF=$(HANDOFF_DIR)/kfa_chip_$$corner.spef \
	    openroad -exit -no_splash -threads $(THREADS) $(CURDIR)/flow/eco_extract.tcl \
	    > $(HANDOFF_DIR)/extract_$$corner.log 2>&1 || exit 1; \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(FLOW_RESULTS)/6_final.odb \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/kfa_chip_$$corner.spef HANDOFF_SDC=$(CURDIR)/constraints/func.sdc \
	    FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    openroad -exit -no_splash -threads $(THREADS) $(CURDIR)/flow/handoff.tcl \
	    > $(HANDOFF_DIR)/views_$$corner.log 2>&1 || exit 1; \
	  grep "^worst slack" $(HANDOFF_DIR)/views_$$corner.log | sed "s/^/handoff: $$corner /"; \
	done
	cp doc/pinout.csv doc/pinout.rst $(FLOW_RESULTS)/scan_chains.txt $(HANDOFF_DIR)/
	openroad -python -exit -no_splash $(CURDIR)/scripts/spare_list.py $(FLOW_RESULTS)/6_final.odb $(HANDOFF_DIR)/spare_cells.csv

	@# Power, IR and clock reports, made afresh from the final database
	rm -f $(REPORTS)/power_*.rpt $(REPORTS)/ir_*.rpt $(REPORTS)/power_ir_summary.rpt $(REPORT_WORK)/cells_*.csv
	$(MAKE) --no-print-directory power-reports ir-reports clock-report
	mkdir -p $(HANDOFF_DIR)/reports
	cp $(REPORTS)/power_*.rpt $(REPORTS)/ir_*.rpt $(REPORTS)/clock_*.rpt $(HANDOFF_DIR)/reports/
	@for view in kfa_chip.gds kfa_chip.lef kfa_chip.v kfa_chip.pg.v func.sdc mbist.sdc shift.sdc pinout.csv scan_chains.txt spare_cells.csv \
	  $(foreach corner,$(HANDOFF_CORNERS),kfa_chip_$(corner).lib kfa_chip_$(corner).spef) \
	  $(foreach run,workload epoch idle,reports/power_$(run).rpt reports/ir_$(run).rpt) \
	  reports/ir_workload_x1.25.rpt reports/power_ir_summary.rpt reports/clock_slow.rpt reports/clock_fast.rpt; do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $$view is missing"; exit 1; }; \
	done
	@echo "handoff: views in $(HANDOFF_DIR)"

# Picture of the routed chip for the documentation, before seal ring and fill
layout-picture: $(FLOW_RESULTS)/6_final.gds
	LAYOUT_GDS=$< LAYOUT_PICTURE=$(CURDIR)/doc/images/routed.png \
	  LAYOUT_LYP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  $(PYTHON_EXE) scripts/layout_render.py
