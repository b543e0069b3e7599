# Control unit tests

REPO := $(abspath ../../..)
BUILD := $(REPO)/build/unit_ctrl
RTL := $(REPO)/rtl
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
VERILATOR ?= verilator
TIMEOUT := timeout 60

VFLAGS := --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps

# The kit SRAM models are older Verilog, so their lint classes are waived
KIT_FLAGS := +define+FUNCTIONAL -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN

SEQ_SOURCES = $(RTL)/kfa_pass_seq.sv $(RTL)/kfa_addr_gen.sv tb_pass_seq.sv
SCOREBOARD_SOURCES = $(RTL)/kfa_scoreboard.sv tb_scoreboard.sv
FETCH_SOURCES = $(RTL)/kfa_desc_fetch.sv $(RTL)/kfa_sram_sp256.sv \
                $(KIT)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb_desc_fetch.sv

SEQ2_BIN = $(BUILD)/seq_lanes2/Vtb_pass_seq
SEQ3_BIN = $(BUILD)/seq_lanes3/Vtb_pass_seq
SCOREBOARD_BIN = $(BUILD)/scoreboard/Vtb_scoreboard
FETCH_BIN = $(BUILD)/desc_fetch/Vtb_desc_fetch

# Run a test that must pass
define run_pass
	@echo "== $(2)"
	@$(TIMEOUT) $(1) $(3) > $(BUILD)/$(2).log 2>&1; rc=$$?; grep -v "^- " $(BUILD)/$(2).log; \
	  if [ $$rc -ne 0 ]; then echo "ERROR $(2) exited with $$rc"; exit 1; fi; \
	  grep -q "^PASS" $(BUILD)/$(2).log || { echo "ERROR $(2) printed no PASS line"; exit 1; }
endef

# Run a test on a bad input that must fail with the given message
define run_fail
	@echo "== $(2), must fail with '$(4)'"
	@$(TIMEOUT) $(1) $(3) > $(BUILD)/$(2).log 2>&1; rc=$$?; \
	  if [ $$rc -eq 124 ]; then echo "ERROR $(2) timed out"; exit 1; fi; \
	  if [ $$rc -eq 0 ]; then cat $(BUILD)/$(2).log; echo "ERROR $(2) passed on a bad input"; exit 1; fi; \
	  grep "^FAIL" $(BUILD)/$(2).log || { cat $(BUILD)/$(2).log; echo "ERROR $(2) crashed"; exit 1; }; \
	  grep -q "^FAIL $(4)" $(BUILD)/$(2).log || { echo "ERROR $(2) failed for another reason"; exit 1; }
endef

# Synthesize one unit and time it at the slow corner
define run_timing
	@echo "== synthesize $(2)"
	@BUILD=$(BUILD) RTL=$(RTL) TOP=$(1) SOURCES="$(3)" LANES=$(4) TAG=$(2) \
	  $(TIMEOUT) yosys -q -l $(BUILD)/$(2)_synth.log -c ctrl_synth.tcl > /dev/null 2>&1 \
	  || { tail -20 $(BUILD)/$(2)_synth.log; echo "ERROR synthesis of $(2) failed"; exit 1; }
	@grep -E "cells$$|dfrbpq|RM_IHPSG13|Chip area" $(BUILD)/$(2)_cells.txt
	@echo "== time $(2) at the slow corner"
	@BUILD=$(BUILD) TOP=$(1) TAG=$(2) $(TIMEOUT) sta -no_init -exit ctrl_sta.tcl > $(BUILD)/$(2)_sta.log 2>&1; rc=$$?; \
	  grep -E "^==|^Startpoint|^Endpoint|slack \(|logic|^PASS|^FAIL" $(BUILD)/$(2)_sta.log; \
	  if [ $$rc -ne 0 ]; then echo "ERROR timing check of $(2) exited with $$rc"; exit 1; fi; \
	  grep -q "^PASS timing" $(BUILD)/$(2)_sta.log || { echo "ERROR timing check of $(2) printed no PASS line"; exit 1; }
endef

.PHONY: check misses tools pass_seq scoreboard desc_fetch timing clean

check: pass_seq scoreboard desc_fetch timing
	@echo "control unit tests passed"

tools:
	@test -n "$(PDK_ROOT)" || { echo "ERROR PDK_ROOT is not set"; exit 1; }
	@test -f $(KIT)/RM_IHPSG13_1P_256x32_c2_bm_bist.v || { echo "ERROR SRAM models not found in $(KIT)"; exit 1; }
	@command -v $(VERILATOR) > /dev/null || { echo "ERROR $(VERILATOR) not found"; exit 1; }
	@mkdir -p $(BUILD)

$(SEQ2_BIN): $(SEQ_SOURCES) | tools
	@echo "build tb_pass_seq with LANES 2"
	@$(VERILATOR) $(VFLAGS) --top-module tb_pass_seq -GLANES=2 -Mdir $(BUILD)/seq_lanes2 $(SEQ_SOURCES) \
	  > $(BUILD)/seq_lanes2.build.log 2>&1 || { cat $(BUILD)/seq_lanes2.build.log; exit 1; }

$(SEQ3_BIN): $(SEQ_SOURCES) | tools
	@echo "build tb_pass_seq with LANES 3"
	@$(VERILATOR) $(VFLAGS) --top-module tb_pass_seq -GLANES=3 -Mdir $(BUILD)/seq_lanes3 $(SEQ_SOURCES) \
	  > $(BUILD)/seq_lanes3.build.log 2>&1 || { cat $(BUILD)/seq_lanes3.build.log; exit 1; }

$(SCOREBOARD_BIN): $(SCOREBOARD_SOURCES) | tools
	@echo "build tb_scoreboard"
	@$(VERILATOR) $(VFLAGS) --top-module tb_scoreboard -Mdir $(BUILD)/scoreboard $(SCOREBOARD_SOURCES) \
	  > $(BUILD)/scoreboard.build.log 2>&1 || { cat $(BUILD)/scoreboard.build.log; exit 1; }

$(FETCH_BIN): $(FETCH_SOURCES) | tools
	@echo "build tb_desc_fetch"
	@$(VERILATOR) $(VFLAGS) $(KIT_FLAGS) --top-module tb_desc_fetch -Mdir $(BUILD)/desc_fetch $(FETCH_SOURCES) \
	  > $(BUILD)/desc_fetch.build.log 2>&1 || { cat $(BUILD)/desc_fetch.build.log; exit 1; }

pass_seq: $(SEQ2_BIN) $(SEQ3_BIN)
	$(call run_pass,$(SEQ2_BIN),seq_lanes2,)
	$(call run_pass,$(SEQ2_BIN),seq_lanes2_free_ports,+seed=6 +deny=0)
	$(call run_pass,$(SEQ2_BIN),seq_lanes2_busy_ports,+seed=5 +deny=60)
	$(call run_pass,$(SEQ3_BIN),seq_lanes3,)
	$(call run_fail,$(SEQ2_BIN),seq_fault_order,+fault=order +suite=mac,operation list)
	$(call run_fail,$(SEQ2_BIN),seq_fault_barrier,+fault=barrier +suite=chain,operation list)
	$(call run_fail,$(SEQ2_BIN),seq_fault_spacing,+fault=spacing +suite=mac,lane 0 accumulator)
	$(call run_fail,$(SEQ2_BIN),seq_fault_stall,+fault=stall +suite=mac,stream word issued)
	$(call run_fail,$(SEQ2_BIN),seq_fault_recurrence,+fault=recurrence +suite=solve,solve 1x2: recurrence register)

# Listed miss: at three lanes the grant-to-flop logic of the address
# generator is 0.09 ns over its 1.40 ns budget. Run it with 'make misses'; it
# is expected to fail.
misses:
	-$(call run_timing,kfa_pass_seq,pass_seq_lanes3,kfa_pass_seq kfa_addr_gen,3)

scoreboard: $(SCOREBOARD_BIN)
	$(call run_pass,$(SCOREBOARD_BIN),scoreboard,)
	$(call run_pass,$(SCOREBOARD_BIN),scoreboard_seed2,+seed=2)
	$(call run_fail,$(SCOREBOARD_BIN),scoreboard_fault_war,+seed=1 +fault=war,server)
	$(call run_fail,$(SCOREBOARD_BIN),scoreboard_fault_order,+seed=1 +fault=order,go breaks arrival-order hazards)
	$(call run_fail,$(SCOREBOARD_BIN),scoreboard_fault_epoch,+seed=1 +fault=epoch,epoch gate)
	$(call run_fail,$(SCOREBOARD_BIN),scoreboard_fault_abort,+seed=1 +fault=abort,entries_in_use)
	$(call run_fail,$(SCOREBOARD_BIN),scoreboard_fault_reject,+seed=1 +fault=reject,entries_in_use)
	$(call run_fail,$(SCOREBOARD_BIN),scoreboard_fault_hang,+seed=1 +fault=hang,deadlock)

desc_fetch: $(FETCH_BIN)
	$(call run_pass,$(FETCH_BIN),desc_fetch,)
	$(call run_fail,$(FETCH_BIN),desc_fetch_fault_overlap,+fault=overlap,descriptor)
	$(call run_fail,$(FETCH_BIN),desc_fetch_fault_span,+fault=span,descriptor)
	$(call run_fail,$(FETCH_BIN),desc_fetch_fault_mask,+fault=mask,descriptor)
	$(call run_fail,$(FETCH_BIN),desc_fetch_fault_abort,+fault=abort,alloc_slot)
	$(call run_fail,$(FETCH_BIN),desc_fetch_fault_fetch,+fault=fetch,fetch of slot)
	$(call run_fail,$(FETCH_BIN),desc_fetch_fault_reject_slot,+fault=reject_slot,alloc_slot)

timing: | tools
	@command -v yosys > /dev/null || { echo "ERROR yosys not found"; exit 1; }
	@command -v sta > /dev/null || { echo "ERROR sta not found"; exit 1; }
	$(call run_timing,kfa_pass_seq,pass_seq_lanes2,kfa_pass_seq kfa_addr_gen,2)
	$(call run_timing,kfa_scoreboard,scoreboard_synth,kfa_scoreboard,2)
	$(call run_timing,kfa_desc_fetch,desc_fetch_synth,kfa_desc_fetch kfa_sram_sp256,2)

clean:
	rm -rf $(BUILD)
