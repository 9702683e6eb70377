# Protocol-error count ECO on the released layout
#
# gatesyn maps each block of eco/count_logic.sv to the masters of a spare
# cluster and synthesizes the patched RTL; laypnr runs the layout stage on
# the released final database and the stock final report and GDS merge of
# the new variant.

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
