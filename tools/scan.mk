# Scan shift simulation of the final netlist

POPPY ?= poppy
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS ?= $(FLOW_WORK)/results/asap7/sombor_lls/$(FLOW_VARIANT)

SCAN_WORK ?= build/scan
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_GROUPS = SEQ_RVT_TT_220101 AO_RVT_TT_201020 OA_RVT_TT_201020 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020
SCAN_CELLS = $(SCAN_WORK)/cells
SCAN_MACROS = $(wildcard rtl/models/*.sv)
SCAN_BROKEN_CHAIN ?= 5

.PHONY: scan-shift scan-shift-bad

# Copy the kit's RVT models under the LVT and SLVT names
$(SCAN_CELLS)/cells.f: $(addprefix $(SCAN_KIT_MODELS)/asap7sc7p5t_,$(addsuffix .v,$(SCAN_GROUPS)))
	@mkdir -p $(SCAN_CELLS)
	@rm -f $@
	@for group in $(SCAN_GROUPS); do \
	  for vt in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(SCAN_KIT_MODELS)/asap7sc7p5t_$$group.v > $(SCAN_CELLS)/$${group}_$$vt.v; \
	    echo $(abspath $(SCAN_CELLS))/$${group}_$$vt.v >> $@; \
	  done; \
	done
	@echo "scan: $$(cat $@ | xargs grep -h '^module' | wc -l) cell models in $(SCAN_CELLS)"

# Shift a pattern through every chain of netlist $(1), traced in $(2)
# The netlist runs from X, four-state and without timing.
define scan_simulate
	@echo "scan: simulating $(1)"
	@start=$$(date +%s); \
	$(POPPY) sim -nospecify --threads 4 --timescale 1ns/1ps -f $(SCAN_CELLS)/cells.f $(SCAN_MACROS) \
	  $(1) tests/scan/scan_shift_tb.sv --top scan_shift_tb +chains=$(2) > $(3) 2>&1; status=$$?; \
	grep -E '^scan_shift:|^PASS|rror' $(3); \
	echo "scan: simulation took $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^PASS scan_shift_tb' $(3)
endef

# Trace the chains in the netlist
$(SCAN_WORK)/chains.txt: $(SCAN_NETLIST) scripts/scan_trace.tcl
	@mkdir -p $(SCAN_WORK)
	tclsh scripts/scan_trace.tcl $(SCAN_NETLIST) $@

scan-shift: $(SCAN_WORK)/chains.txt $(SCAN_CELLS)/cells.f
	$(call scan_simulate,$(SCAN_NETLIST),$(SCAN_WORK)/chains.txt,$(SCAN_WORK)/scan_shift.log) \
	  || { echo "scan: FAILED (see $(SCAN_WORK)/scan_shift.log)"; exit 1; }
	@echo "scan: every chain shifts"

# Show that a broken chain fails
# A flop whose SE is tied low still lies in its chain, so only the simulation
# finds it. Two swapped chain inputs are found by the trace, and by the
# simulation against the chains of the intact netlist.
SCAN_BAD = $(SCAN_WORK)/bad

scan-shift-bad: $(SCAN_WORK)/chains.txt $(SCAN_CELLS)/cells.f
	@mkdir -p $(SCAN_BAD)
	tclsh tests/scan/break_chain.tcl enable $(SCAN_NETLIST) $(SCAN_WORK)/chains.txt $(SCAN_BROKEN_CHAIN) $(SCAN_BAD)/enable.v
	tclsh scripts/scan_trace.tcl $(SCAN_BAD)/enable.v $(SCAN_BAD)/enable_chains.txt > $(SCAN_BAD)/enable_trace.log \
	  || { tail -3 $(SCAN_BAD)/enable_trace.log; echo "scan-shift-bad: the trace should pass a tied enable"; exit 1; }
	$(call scan_simulate,$(SCAN_BAD)/enable.v,$(SCAN_BAD)/enable_chains.txt,$(SCAN_BAD)/enable.log) \
	  && { echo "scan-shift-bad: the simulation passed a chain with SE tied low"; exit 1; } \
	  || echo "scan-shift-bad: tied enable failed as expected"
	tclsh tests/scan/break_chain.tcl swap $(SCAN_NETLIST) $(SCAN_WORK)/chains.txt $(SCAN_BROKEN_CHAIN) $(SCAN_BAD)/swap.v
	tclsh scripts/scan_trace.tcl $(SCAN_BAD)/swap.v $(SCAN_BAD)/swap_chains.txt > $(SCAN_BAD)/swap_trace.log \
	  && { echo "scan-shift-bad: the trace passed two swapped chain inputs"; exit 1; } \
	  || { grep -E 'leaves|ERROR' $(SCAN_BAD)/swap_trace.log; echo "scan-shift-bad: swapped inputs failed as expected"; }
	$(call scan_simulate,$(SCAN_BAD)/swap.v,$(SCAN_WORK)/chains.txt,$(SCAN_BAD)/swap.log) \
	  && { echo "scan-shift-bad: the simulation passed two swapped chain inputs"; exit 1; } \
	  || echo "scan-shift-bad: swapped inputs failed in simulation as expected"
