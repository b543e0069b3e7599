# Chip-level tests

ROOT := $(abspath ../../..)
RTL_DIR ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/unit_core
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))

MODELS := \
	$(KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The kit models are older Verilog, so their lint classes are waived.
VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing -j 4 +define+FUNCTIONAL --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-ASSIGNIN -Wno-SPECIFYIGN

LANE_COUNTS := 2 3

.PHONY: check order tools clean

check: $(foreach n,$(LANE_COUNTS),run_lanes$(n) run_order$(n))

order: $(foreach n,$(LANE_COUNTS),run_order$(n))

# Check the tools and models before a build
tools:
	@command -v $(VERILATOR) > /dev/null || { echo "unit_core: $(VERILATOR) not found"; exit 1; }
	@test -n "$(RTL)" || { echo "unit_core: no RTL in $(RTL_DIR)"; exit 1; }
	@for f in $(MODELS); do test -f $$f || { echo "unit_core: missing $$f"; exit 1; }; done

build_lanes%: tools
	@echo "unit_core: building tb_core, LANES = $*, RTL from $(RTL_DIR)"
	@mkdir -p $(BUILD)/lanes$*
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module tb_core -GLANES=$* --Mdir $(BUILD)/lanes$*/obj \
		$(RTL) $(MODELS) tb_core.sv > $(BUILD)/lanes$*/build.log 2>&1 \
		|| { tail -50 $(BUILD)/lanes$*/build.log; exit 1; }

build_order%: tools
	@echo "unit_core: building tb_core_order, LANES = $*, RTL from $(RTL_DIR)"
	@mkdir -p $(BUILD)/order$*
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module tb_core_order -GLANES=$* --Mdir $(BUILD)/order$*/obj \
		$(RTL) $(MODELS) tb_core_order.sv > $(BUILD)/order$*/build.log 2>&1 \
		|| { tail -50 $(BUILD)/order$*/build.log; exit 1; }

run_lanes%: build_lanes%
	@echo "unit_core: running tb_core, LANES = $*"
	timeout 60 $(BUILD)/lanes$*/obj/Vtb_core $(PLUSARGS)

run_order%: build_order%
	@echo "unit_core: running tb_core_order, LANES = $*"
	timeout 60 $(BUILD)/order$*/obj/Vtb_core_order $(PLUSARGS)

clean:
	rm -rf $(BUILD)
