# Simulation of the unit tests and project tests
#
# The unit tests and the four-state checks run in Poppy. The sign-off bench
# runs in Verilator inside the sign-off command; the project's own builds of
# that bench go through Poppy's Verilator front end with the same options.

POPPY ?= poppy
SIM_WORK ?= build/sim
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_RTL = $(filter-out rtl/sombor_lls.sv,$(wildcard rtl/*.sv)) rtl/sombor_lls.sv $(wildcard rtl/models/*.sv)
SIM_CELLS = $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(KIT_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v \
	$(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
UNIT_TESTS = $(notdir $(basename $(wildcard tests/unit/*_tb.sv)))
BENCH_FILES = $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: unit throughput

$(SIM_WORK)/rtl.f: $(SIM_RTL)
	@mkdir -p $(SIM_WORK)
	@for f in $(abspath $(SIM_RTL)) $(SIM_CELLS); do echo $$f; done > $@

# Run every unit test four-state and require its PASS line
unit: $(SIM_WORK)/rtl.f
	@failed=0; \
	for test in $(UNIT_TESTS); do \
	  echo "unit: $$test"; \
	  $(POPPY) sim -f $(SIM_WORK)/rtl.f tests/unit/$$test.sv --top $$test --timescale 1ps/1ps \
	    > $(SIM_WORK)/$$test.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS" $(SIM_WORK)/$$test.log || grep -q "FAIL" $(SIM_WORK)/$$test.log; then \
	    echo "unit: $$test FAILED (see $(SIM_WORK)/$$test.log)"; tail -5 $(SIM_WORK)/$$test.log; failed=$$((failed+1)); \
	  else \
	    echo "unit: $$test passed"; \
	  fi; \
	done; \
	echo "unit: $$failed failed"; \
	test $$failed -eq 0

# Repeat the workload at three VCs and near the ring port's limit
# Each case builds the bench at its VC count and requires both figures of at
# least 995 permille. Messages at 46% lines average 2.84 slots, the least that
# keeps the link full at one message a ring cycle.
THROUGHPUT_WORK = $(SIM_WORK)/throughput
THROUGHPUT_CASES = 3:75 3:60 3:46 4:46

throughput:
	@mkdir -p $(THROUGHPUT_WORK)
	@failed=0; \
	for vc in 3 4; do \
	  $(POPPY) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert --timescale 1ns/1ps \
	    +define+LLS_NUM_VC=$$vc --top-module sombor_lls_tb --Mdir $(THROUGHPUT_WORK)/vc$$vc \
	    $(SIM_RTL) $(SIM_CELLS) $(BENCH_FILES) -o bench > $(THROUGHPUT_WORK)/build_vc$$vc.log 2>&1 \
	    || { echo "throughput: build at $$vc VCs failed"; tail -20 $(THROUGHPUT_WORK)/build_vc$$vc.log; exit 1; }; \
	done; \
	for case in $(THROUGHPUT_CASES); do \
	  vc=$${case%%:*}; lines=$${case##*:}; log=$(THROUGHPUT_WORK)/vc$${vc}_lines$$lines.log; \
	  $(THROUGHPUT_WORK)/vc$$vc/bench +test=workload +lines=$$lines +period_ns=0.709 > $$log 2>&1; \
	  tx=$$(awk '/^FIGURE tx_flit_permille/ {print $$3}' $$log); \
	  rx=$$(awk '/^FIGURE rx_flit_permille/ {print $$3}' $$log); \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	  echo "throughput: $$vc VCs, $$lines% lines: tx $$tx rx $$rx permille, $$verdict"; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q "^BENCH FAIL" $$log || [ -z "$$tx" ] || [ -z "$$rx" ] || [ $$tx -lt 995 ] || [ $$rx -lt 995 ]; then \
	    failed=$$((failed+1)); \
	  fi; \
	done; \
	echo "throughput: $$failed cases below the goal or failing"; \
	test $$failed -eq 0

# Require known control outputs after reset, from X, on the RTL
.PHONY: xcheck xcheck-bad
xcheck: $(SIM_WORK)/rtl.f
	$(POPPY) sim -f $(SIM_WORK)/rtl.f tests/xcheck/xcheck_tb.sv --top xcheck_tb --timescale 1ps/1ps \
	  > $(SIM_WORK)/xcheck.log 2>&1; status=$$?; tail -3 $(SIM_WORK)/xcheck.log; \
	test $$status -eq 0 && grep -q "^PASS xcheck_tb" $(SIM_WORK)/xcheck.log

# Show that the check fails when the ring reset stays unknown
xcheck-bad: $(SIM_WORK)/rtl.f
	@if $(POPPY) sim -f $(SIM_WORK)/rtl.f tests/xcheck/xcheck_tb.sv --top xcheck_tb --timescale 1ps/1ps \
	  +unknown_reset > $(SIM_WORK)/xcheck_bad.log 2>&1 && grep -q "^PASS" $(SIM_WORK)/xcheck_bad.log; then \
	  echo "xcheck-bad: the check passed on a bad input"; exit 1; \
	else \
	  grep "xcheck:" $(SIM_WORK)/xcheck_bad.log | tail -2; echo "xcheck-bad: failed as expected"; \
	fi
