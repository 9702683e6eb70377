# Synthesis and layout of sombor_lls
#
# Synthesis runs gatesyn; the stock OpenROAD-flow-scripts Makefile then runs
# every later stage with laypnr in place of openroad. Stages are kept as
# databases under FLOW_WORK, so a call redoes only what changed.

LLS_NUM_VC ?= 4
FLOW_WORK ?= /var/cache/sombor/flow
FLOW_VARIANT ?= base
SYNTH_RTL ?= $(filter-out rtl/models/%,$(wildcard rtl/*.sv))
SYNTH_SDC ?= constraints/sombor_lls_flow.sdc

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/sombor_lls/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/sombor_lls/$(FLOW_VARIANT)
SYNTH_DIR = $(FLOW_WORK)/synth/$(FLOW_VARIANT)
SYNTH_NETLIST = $(SYNTH_DIR)/sombor_lls.v

# The stock Makefile reruns synthesis on every call unless its two outputs
# are marked old with -o (full paths).
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=4 \
	SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts route flow-clean

synth: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

$(SYNTH_NETLIST): $(SYNTH_RTL) $(wildcard constraints/*.sdc) tools/synth.tcl
	@mkdir -p $(SYNTH_DIR) $(FLOW_LOGS)
	LLS_NUM_VC=$(LLS_NUM_VC) SYNTH_RTL="$(SYNTH_RTL)" SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SYNTH_DIR) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(GATESYN) tools/synth.tcl > $(FLOW_LOGS)/1_gatesyn.log 2>&1; \
	status=$$?; grep -E 'FLOW-040|Error' $(FLOW_LOGS)/1_gatesyn.log; exit $$status

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	@mkdir -p $(FLOW_RESULTS)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(SYNTH_SDC)
	@mkdir -p $(FLOW_RESULTS)
	cp $< $@

floorplan: synth
	$(ORFS) floorplan

place: synth
	$(ORFS) place

cts: synth
	$(ORFS) cts

route: synth
	$(ORFS) route

flow-clean:
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(SYNTH_DIR) \
	  $(FLOW_WORK)/objects/asap7/sombor_lls/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/reports/asap7/sombor_lls/$(FLOW_VARIANT)

.PHONY: place-timing
place-timing: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/place_timing.tcl RUN_LOG_NAME_STEM=3_place_timing
