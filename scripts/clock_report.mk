# Clock tree report on the routed database

CLOCK_DB ?= $(FINAL_ODB)
CLOCK_WORK ?= $(FLOW_WORK)/timing
CLOCK_SPEF_slow ?= $(CLOCK_WORK)/final_slow.spef
CLOCK_SPEF_fast ?= $(CLOCK_WORK)/final_fast.spef
CLOCK_REPORTS ?= $(CURDIR)/build/reports
CLOCK_NAMES ?= core_clk link_rx_clk spi_sclk
CLOCK_THREADS ?= 2

.PHONY: clock-report clock-extract-always

# Extract a corner's parasitics on every call
# A database restored with an old date would otherwise meet a stale SPEF.
$(CLOCK_WORK)/final_%.spef: $(CLOCK_DB) clock-extract-always
	@mkdir -p $(CLOCK_WORK)
	@echo "clock-report: extracting $* parasitics"
	@ECO_INPUT=$< ECO_CORNER=$* ECO_SPEF=$@.partial \
	  openroad -exit -no_splash -threads $(CLOCK_THREADS) $(CURDIR)/flow/eco_extract.tcl > $@.log 2>&1 \
	  || { echo "clock-report: extraction failed, see $@.log"; exit 1; }
	@mv $@.partial $@

# Report both corners, one session each, and fail if either fails
clock-report: $(CLOCK_SPEF_slow) $(CLOCK_SPEF_fast)
	@mkdir -p $(CLOCK_REPORTS)
	@pids=""; for corner in slow fast; do \
	  spef=$$( [ $$corner = slow ] && echo $(CLOCK_SPEF_slow) || echo $(CLOCK_SPEF_fast) ); \
	  echo "clock-report: $$corner corner, log $(CLOCK_REPORTS)/clock_$$corner.log"; \
	  rm -f $(CLOCK_REPORTS)/clock_$$corner.rpt; \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$$spef CLOCK_CORNER=$$corner CLOCK_NAMES="$(CLOCK_NAMES)" \
	    CLOCK_REPORT=$(CLOCK_REPORTS)/clock_$$corner.rpt \
	    openroad -exit -no_splash -threads $(CLOCK_THREADS) $(CURDIR)/scripts/clock_report.tcl \
	    > $(CLOCK_REPORTS)/clock_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow fast; do \
	  log=$(CLOCK_REPORTS)/clock_$$corner.log; \
	  grep "^clock-report: $$corner " $$log | sed "s/^clock-report: //"; \
	  if ! grep -q "^clock-report: report in" $$log; then \
	    echo "clock-report: $$corner corner failed:"; grep -E "Error|ERROR|error|Signal" $$log | tail -n 5; status=1; \
	  fi; \
	done; \
	exit $$status
