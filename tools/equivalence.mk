# Equivalence of the final netlist and the RTL

EQCHECK ?= eqcheck
GATESYN ?= gatesyn
LLS_NUM_VC ?= 4
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS ?= $(FLOW_WORK)/results/asap7/sombor_lls/$(FLOW_VARIANT)
SYNTH_DIR ?= $(FLOW_WORK)/synth/$(FLOW_VARIANT)

EQ_WORK ?= build/eqcheck
EQ_NETLIST ?= $(FLOW_RESULTS)/6_final.v
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_SYNTH_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
EQ_RTL = $(filter-out rtl/models/%,$(wildcard rtl/*.sv))
EQ_WALL ?= 1800
EQ_INPUTS = $(EQ_WORK)/in
EQ_COMMA = ,

EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS = $(foreach vt,LVT RVT SLVT, \
	$(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(EQ_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(EQ_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(EQ_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(EQ_LIB_DIR)/$(macro).lib)

.PHONY: equivalence equivalence-clean

# Write the reference without the scan outputs
$(EQ_INPUTS)/reference.v: $(EQ_RTL)
	@mkdir -p $(EQ_INPUTS)
	@echo "eqcheck: writing the reference from $(words $(EQ_RTL)) RTL files"
	$(GATESYN) ref --top sombor_lls -D LLS_NUM_VC=$(LLS_NUM_VC) \
	  $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_INPUTS)/findings.txt -o $@ $(EQ_RTL) > $(EQ_WORK)/reference.log 2>&1 \
	  || { tail -20 $(EQ_WORK)/reference.log; exit 1; }
	@echo "eqcheck: findings by kind"; awk '{print $$1}' $(EQ_INPUTS)/findings.txt | sort | uniq -c
	@grep -E '^(x|z|undriven|latch|full_case|parallel_case|stop) ' $(EQ_INPUTS)/findings.txt || true

# Copy the netlist without the scan outputs
$(EQ_INPUTS)/netlist.v: $(EQ_NETLIST)
	@mkdir -p $(EQ_INPUTS)
	perl -0777 -pe 's/,\s*scan_out\s*\)\s*;/);/; s/\boutput\s*(\[23:0\]\s*scan_out\s*;)/wire $$1/' $< > $@
	@if grep -q -E 'output.*scan_out|[ ,]scan_out\);' $@; then echo "eqcheck: scan_out is still a port of $@"; exit 1; fi
	@echo "eqcheck: $(EQ_NETLIST) copied without scan_out"

# Copy the stages of synthesis
# Without them as hints the search on this block ended with no answer after
# 12 minutes, so a run without them is refused.
$(EQ_INPUTS)/stages: $(wildcard $(EQ_STAGES)/ladder.txt)
	@if [ ! -f $(EQ_STAGES)/ladder.txt ]; then \
	  echo "eqcheck: synthesis kept no stages in $(EQ_STAGES)"; exit 1; fi
	rm -rf $@
	cp -r $(EQ_STAGES) $@

# Write the job
# The functional clocks are asynchronous to one another, so the pulse rule is
# off. Scan is held off because the RTL has no chains.
$(EQ_WORK)/job.yaml: $(EQ_INPUTS)/reference.v $(EQ_INPUTS)/netlist.v $(EQ_INPUTS)/stages
	@echo "input_paths:" > $@
	@echo "  - ['in/reference.v', 'in/reference.v.boxes']" >> $@
	@echo "  - ['in/netlist.v', 'in/reference.v.boxes']" >> $@
	@echo "verilog_design1_top: 'sombor_lls'" >> $@
	@echo "verilog_design2_top: 'sombor_lls'" >> $@
	@echo "liberty_files: [$(subst $(eval) ,$(EQ_COMMA) ,$(strip $(EQ_LIBS)))]" >> $@
	@echo "mode: replace" >> $@
	@echo "golden_x: free" >> $@
	@echo "coarse_cells: true" >> $@
	@echo "clock: [clk_ring, clk_phy_tx, clk_phy_rx, clk_reg, clk_scan]" >> $@
	@echo "control_rule: off" >> $@
	@echo "constants: {scan_en: 0, scan_mode: 0}" >> $@
	@echo "threads: 4" >> $@
	@echo "budget_wall_s: $(EQ_WALL)" >> $@
	@echo "report_json: report.json" >> $@
	@echo "log_file: eqcheck.log" >> $@
	@echo "hints: ['in/stages']" >> $@

# Prove the netlist equal to the RTL
# Only exit 0 passes. Exit 2 means no answer within the budget, which can hide
# a real difference.
equivalence: $(EQ_WORK)/job.yaml
	@echo "eqcheck: $(EQ_NETLIST) against the RTL (LLS_NUM_VC=$(LLS_NUM_VC))"
	@cd $(EQ_WORK) && start=$$(date +%s); \
	$(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s"; \
	tail -15 run.log; \
	if [ $$status -ne 0 ]; then \
	  for file in $(abspath $(EQ_RTL)); do \
	    if [ $$file -nt $(abspath $(EQ_SYNTH_NETLIST)) ]; then echo "eqcheck: $$(basename $$file) is newer than $(EQ_SYNTH_NETLIST), so the netlist may predate the RTL"; fi; \
	  done; \
	  echo "eqcheck: FAILED (see $(EQ_WORK)/run.log)"; exit 1; \
	fi; \
	echo "eqcheck: PASS"

equivalence-clean:
	rm -rf $(EQ_WORK)
