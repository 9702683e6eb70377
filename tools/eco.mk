# Protocol-error count ECO on the released layout
#
# gatesyn maps each block of eco/count_logic.sv to the masters of a spare
# cluster and synthesizes the patched RTL; laypnr runs the layout stage on
# the released final database and the stock final report and GDS merge of
# the new variant. Like eco/eco.mk, it runs at commit 01e9131, whose
# Makefile includes both files.

ECO_VARIANT = eco1
ECO_RESULTS = $(FLOW_WORK)/results/asap7/sombor_lls/$(ECO_VARIANT)
ECO_BASE_VARIANT = base
ECO_BASE_RESULTS = $(FLOW_WORK)/results/asap7/sombor_lls/$(ECO_BASE_VARIANT)
ECO_LOGIC = $(ECO_WORK)/logic
ECO_SYNTH_DIR = $(ECO_WORK)/synth
ECO_SYNTH = $(ECO_SYNTH_DIR)/sombor_lls.v
ECO_LOGIC_NETLISTS = $(foreach block,$(ECO_BLOCKS),$(ECO_LOGIC)/$(block).v)
ECO_FINAL = $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.gds

.PHONY: eco-logic eco-synth eco-layout eco-timing

eco-logic: $(ECO_LOGIC_NETLISTS)
eco-synth: $(ECO_SYNTH)
eco-layout: $(ECO_FINAL)

# Map a block of the patched logic to spare masters
$(ECO_LOGIC)/%.v: eco/count_logic.sv tools/eco_map.tcl eco/eco.mk
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(GATESYN) tools/eco_map.tcl $* eco/count_logic.sv $@ $(ECO_BUDGET_$*) \
	  > $(ECO_LOGIC)/$*.log 2>&1 || { tail -5 $(ECO_LOGIC)/$*.log; exit 1; }
	@grep -h 'FLOW-040' $(ECO_LOGIC)/$*.log | sed 's/^.*\] /eco_map: $* /'

# Synthesize the patched RTL, the reference of the ECO's netlist
$(ECO_SYNTH): $(ECO_RTL)/patched $(wildcard constraints/*.sdc) tools/synth.tcl
	@mkdir -p $(ECO_SYNTH_DIR)
	LLS_NUM_VC=$(LLS_NUM_VC) LLS_CLOCK_GATING=$(LLS_CLOCK_GATING) LLS_CLOCK_GATE_MAX_BITS=$(LLS_CLOCK_GATE_MAX_BITS) \
	SYNTH_RTL="$(filter-out $(ECO_RTL)/models/%,$(wildcard $(ECO_RTL)/*.sv))" SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO_SYNTH_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(GATESYN) tools/synth.tcl > $(ECO_SYNTH_DIR)/gatesyn.log 2>&1; \
	status=$$?; grep -E 'FLOW-040|Error' $(ECO_SYNTH_DIR)/gatesyn.log; exit $$status

# Build the ECO on the released final database
# The stage writes the variant's 6_1_fill.odb; the stock final report then
# writes its DEF, netlist and parasitics, and the GDS merge its GDS. The
# final report's setup is the ECO's own, which swaps no cell.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BASE_RESULTS)/6_final.odb eco/layout.tcl $(ECO_LOGIC_NETLISTS)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/eco/layout.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_START=../$(ECO_BASE_VARIANT)/6_final ECO_LOGIC=$(abspath $(ECO_LOGIC)) > /dev/null
	@grep -E '^eco: (eco_|register|keep|.* from |[0-9]+ spare)' $(FLOW_WORK)/logs/asap7/sombor_lls/$(ECO_VARIANT)/6_0_eco.log | head -80

$(ECO_FINAL) &: $(ECO_RESULTS)/6_1_fill.odb eco/final_report_setup.tcl
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) PRE_FINAL_REPORT_TCL=$(CURDIR)/eco/final_report_setup.tcl do-6_report do-gds

# Time the ECO on its routed wires, both grades and modes
eco-timing: $(ECO_RESULTS)/6_1_fill.odb eco/timing.tcl
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/eco/timing.tcl RUN_LOG_NAME_STEM=6_0_eco_timing \
	  ECO_TIMING_STAGE=6_1_fill > /dev/null
	@grep '^eco_timing: [a-z_0-9]* *\(setup\|hold\)\|new logic' $(FLOW_WORK)/logs/asap7/sombor_lls/$(ECO_VARIANT)/6_0_eco_timing.log

# Protocol error counts of ECO 1
# The bench's error_count run makes protocol errors meet in one ring cycle, up
# to eight, and reads the count after each case. It must pass on the patched
# RTL. On the released RTL it must fail on a count, and it goes on past its
# first error there, because every case in which errors meet must be counted
# short. That shows that each case's errors did meet. On a routed netlist the
# run starts from random register values in two states, with the kit's cell
# models copied as for the scan simulation, and EXPECT says whether it must
# pass or fail on a count.
ECO_TEST_WORK = $(SIM_WORK)/eco
ECO_BENCH_FILES = $(addprefix $(ECO_TB)/,$(notdir $(BENCH_FILES)))
ECO_TEST_RUN = +test=error_count +period_ns=$(RING_PERIOD_NS)
ECO_TEST_FAIL = ^BENCH FAIL error_count: error_count: .*: the protocol error count went from [0-9]+ to [0-9]+, expected [0-9]+ \(at [0-9.]+ ns\)$$
EXPECT ?= fail

# Build the bench with the error_count run: folder, design files, options, design's name
define eco_bench_build
	@rm -rf $(1)
	@mkdir -p $(1)
	@echo "$@: building the bench with the error_count run on $(4)"
	@$(VERILATE) $(3) --Mdir $(1)/obj $(2) $(ECO_BENCH_FILES) -o bench > $(1)/build.log 2>&1 \
	  || { echo "$@: build failed (see $(1)/build.log)"; tail -20 $(1)/build.log; exit 1; }
endef

# Run it and judge the verdict and figures: folder, plusargs, and pass, fail or every
# (fail, with every case in which errors meet counted short)
define eco_bench_run
	@echo "$@: running $(ECO_TEST_RUN) $(2)"
	@start=$$(date +%s); \
	$(1)/obj/bench $(ECO_TEST_RUN) $(2) > $(1)/error_count.log 2>&1; status=$$?; \
	grep -E '^\[[0-9.]+ ns\] error_count: [^0-9]|^FIGURE' $(1)/error_count.log | sed 's/^/$@:   /'; \
	cases=$$(awk '/^FIGURE error_count_meeting_cases / {print $$3}' $(1)/error_count.log); \
	missed=$$(awk '/^FIGURE error_count_meeting_cases_missed / {print $$3}' $(1)/error_count.log); \
	verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(1)/error_count.log | tail -1); \
	echo "$@: $$(grep -c '^ERROR' $(1)/error_count.log) errors, $${verdict:-no verdict, exit $$status}, $$(( $$(date +%s) - start )) s"; \
	case "$(3)" in \
	  pass) [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && [ "$${cases:-0}" -gt 0 ] && [ "$$missed" = 0 ] \
	    || { echo "$@: FAILED, the run must pass (log in $(1))"; exit 1; };; \
	  *) echo "$$verdict" | grep -Eq '$(ECO_TEST_FAIL)' \
	    || { echo "$@: FAILED, the run must fail on a count with BENCH FAIL error_count (log in $(1))"; exit 1; };; \
	esac; \
	if [ "$(3)" = every ] && ! { [ "$${cases:-0}" -gt 0 ] && [ "$$missed" = "$$cases" ]; }; then \
	  echo "$@: FAILED, $${missed:-no} of $${cases:-no} cases in which errors meet were counted short (log in $(1))"; exit 1; \
	fi; \
	echo "$@: $(if $(filter pass,$(3)),passed,failed as expected)"
endef

.PHONY: eco-test eco-test-released eco-test-gates

eco-test: eco-rtl eco-tb
	$(call eco_bench_build,$(ECO_TEST_WORK)/patched,$(patsubst rtl/%,$(ECO_RTL)/%,$(SIM_RTL)) $(SIM_CELLS),--assert,the patched RTL)
	$(call eco_bench_run,$(ECO_TEST_WORK)/patched,,pass)

eco-test-released: eco-tb
	$(call eco_bench_build,$(ECO_TEST_WORK)/released,$(SIM_RTL) $(SIM_CELLS),--assert,the released RTL)
	$(call eco_bench_run,$(ECO_TEST_WORK)/released,+max_errors=1000000,every)

eco-test-gates: eco-tb
	@test -n "$(NETLIST)" || { echo "$@: give the routed netlist as NETLIST=path"; exit 1; }
	@test -f "$(NETLIST)" || { echo "$@: no netlist $(NETLIST)"; exit 1; }
	@case "$(EXPECT)" in pass|fail) ;; *) echo "$@: EXPECT must be pass or fail, not $(EXPECT)"; exit 1;; esac
	@$(MAKE) -s --no-print-directory $(SCAN_CELLS)/cells.f
	$(call eco_bench_build,$(ECO_TEST_WORK)/gates,-f $(SCAN_CELLS)/cells.f $(SCAN_MACROS) $(NETLIST),--x-initial unique --x-assign unique,$(NETLIST))
	$(call eco_bench_run,$(ECO_TEST_WORK)/gates,+verilator+rand+reset+2,$(EXPECT))
