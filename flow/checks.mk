# Layout target checks

OPENROAD ?= openroad
LAYOUT_CHECK = FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -exit
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef
FINAL_TIMING = LAYOUT=$(FINAL_DEF) SPEF=$(FINAL_SPEF)
# Each flow variant keeps its own logs, so that two variants can be checked
# at once.
CHECK_LOGS = $(FLOW_WORK)/checks/$(FLOW_VARIANT)

.PHONY: check-layout check-utilization check-clock-tree check-schedule check-hold-buffers check-slvt
.PHONY: check-layout-bad

check-layout: check-utilization check-clock-tree check-schedule check-hold-buffers check-slvt

check-utilization: $(PLACED_DEF)
	LAYOUT=$(PLACED_DEF) $(LAYOUT_CHECK) scripts/check_utilization.tcl

# Time each mode on its own
# clk_scan runs only in the shift mode, the other clocks only in func.
check-clock-tree: $(FINAL_DEF) $(FINAL_SPEF)
	$(FINAL_TIMING) MODE=func $(LAYOUT_CHECK) scripts/check_clock_tree.tcl
	$(FINAL_TIMING) MODE=shift $(LAYOUT_CHECK) scripts/check_clock_tree.tcl

check-schedule: $(FINAL_DEF) $(FINAL_SPEF)
	$(FINAL_TIMING) $(LAYOUT_CHECK) scripts/check_schedule.tcl

check-hold-buffers: $(FINAL_DEF)
	LAYOUT=$(FINAL_DEF) $(LAYOUT_CHECK) scripts/check_hold_buffers.tcl

check-slvt: $(FINAL_DEF)
	LAYOUT=$(FINAL_DEF) $(LAYOUT_CHECK) scripts/check_slvt.tcl

# Run each check on its bad case
# Every run must end in FAIL with a non-zero status. The cells case breaks
# the utilization band, the hold budget and the SLVT limit. The late clock
# and the bad schedule are read against the final layout.
define expect_failure
	@mkdir -p $(CHECK_LOGS)
	@echo "check: $(1) on a bad case, which must fail"
	@$(2) > $(CHECK_LOGS)/$(1)_bad.log 2>&1; status=$$?; \
	grep -E '^[a-z ]+: (PASS|FAIL)' $(CHECK_LOGS)/$(1)_bad.log; \
	if [ $$status -eq 0 ] || ! grep -q ': FAIL' $(CHECK_LOGS)/$(1)_bad.log; then \
	  echo "check: $(1) passed a bad case"; exit 1; fi
endef

check-layout-bad: $(FINAL_DEF) $(FINAL_SPEF)
	$(call expect_failure,utilization,LAYOUT=tests/cases/cells_bad.def $(LAYOUT_CHECK) scripts/check_utilization.tcl)
	$(call expect_failure,hold_buffers,LAYOUT=tests/cases/cells_bad.def $(LAYOUT_CHECK) scripts/check_hold_buffers.tcl)
	$(call expect_failure,slvt,LAYOUT=tests/cases/cells_bad.def $(LAYOUT_CHECK) scripts/check_slvt.tcl)
	$(call expect_failure,clock_tree,$(FINAL_TIMING) EXTRA_SDC=tests/cases/clock_late.sdc $(LAYOUT_CHECK) scripts/check_clock_tree.tcl)
	$(call expect_failure,schedule,$(FINAL_TIMING) SCHEDULE=tests/cases/clock_schedule_bad.rst $(LAYOUT_CHECK) scripts/check_schedule.tcl)
	@echo "check: every bad case failed as expected"

# Clock latency at the tree step against the routed design
# Both dumps are timed at the slow corner. The tree step's wires are priced
# as the tree step prices them, the routed ones from the extracted SPEF.
CORRELATION_SCHEDULED = u_tx_link.u_replay.u_ram,u_rx_buffer.u_mem,u_tx_fifo.u_mem,u_rx_fifo.u_mem,u_credit_pool.u_bank_,u_credit_pool.s1_,u_credit_pool.s2_,u_credit_pool.wr_

.PHONY: clock-correlation
clock-correlation: $(FLOW_RESULTS)/4_cts.def $(FINAL_DEF) $(FINAL_SPEF)
	@mkdir -p $(CHECK_LOGS)
	LAYOUT=$(FLOW_RESULTS)/4_cts.def DUMP=$(CHECK_LOGS)/clock_tree_step.tsv $(LAYOUT_CHECK) scripts/clock_dump.tcl
	$(FINAL_TIMING) DUMP=$(CHECK_LOGS)/clock_routed.tsv $(LAYOUT_CHECK) scripts/clock_dump.tcl
	python3 scripts/clock_correlation.py clk_ring $(CHECK_LOGS)/clock_tree_step.tsv $(CHECK_LOGS)/clock_routed.tsv $(CORRELATION_SCHEDULED)

# Hold slack at the tree step against the routed design, fast corner
.PHONY: hold-correlation
hold-correlation: $(FLOW_RESULTS)/4_cts.def $(FINAL_DEF) $(FINAL_SPEF)
	@mkdir -p $(CHECK_LOGS)
	LAYOUT=$(FLOW_RESULTS)/4_cts.def CORNERS=fast DUMP=$(CHECK_LOGS)/hold_tree_step.tsv $(LAYOUT_CHECK) scripts/hold_dump.tcl
	$(FINAL_TIMING) CORNERS=fast DUMP=$(CHECK_LOGS)/hold_routed.tsv $(LAYOUT_CHECK) scripts/hold_dump.tcl
	python3 scripts/hold_correlation.py $(CHECK_LOGS)/hold_tree_step.tsv $(CHECK_LOGS)/hold_routed.tsv
