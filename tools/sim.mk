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

.PHONY: unit vc3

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

# Repeat the workload at three VCs, at 75% and 60% line messages
VC3_WORK = $(SIM_WORK)/vc3
vc3:
	@mkdir -p $(VC3_WORK)
	$(POPPY) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert \
	  +define+LLS_NUM_VC=3 --top-module sombor_lls_tb --Mdir $(VC3_WORK)/obj \
	  $(SIM_RTL) $(BENCH_FILES) -o vc3_bench > $(VC3_WORK)/build.log 2>&1 || { tail -20 $(VC3_WORK)/build.log; exit 1; }
	@failed=0; \
	for lines in 75 60; do \
	  echo "vc3: workload at $$lines% lines"; \
	  $(VC3_WORK)/obj/vc3_bench +test=workload +lines=$$lines +period_ns=0.709 > $(VC3_WORK)/workload_$$lines.log 2>&1; \
	  grep FIGURE $(VC3_WORK)/workload_$$lines.log; \
	  if [ "$$(tail -1 $(VC3_WORK)/workload_$$lines.log)" != "BENCH PASS" ]; then echo "vc3: $$lines% FAILED"; failed=$$((failed+1)); fi; \
	done; \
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
