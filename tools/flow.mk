# Synthesis and layout of sombor_lls
#
# Synthesis runs gatesyn; the stock OpenROAD-flow-scripts Makefile then runs
# every later stage with laypnr in place of openroad. Stages are kept as
# databases under FLOW_WORK, so a call redoes only what changed.

LLS_NUM_VC ?= 4
# Registers that share an enable with at least this many others get a clock
# gate in synthesis (tools/synth.tcl); 0 turns that off.
LLS_CLOCK_GATING ?= 8
# At most this many registers behind one clock gate; the tree builder puts
# buffers behind a gate that drives more.
LLS_CLOCK_GATE_MAX_BITS ?= 64
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
SYNTH_RTL ?= $(filter-out rtl/models/%,$(wildcard rtl/*.sv))
SYNTH_SDC ?= constraints/sombor_lls_flow.sdc

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/sombor_lls/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/sombor_lls/$(FLOW_VARIANT)
SYNTH_DIR = $(FLOW_WORK)/synth/$(FLOW_VARIANT)
SYNTH_NETLIST = $(SYNTH_DIR)/sombor_lls.v
REGFILE_LEF = $(FLOW_WORK)/platform/fakeregfile_128x64.lef

# Repair hold after detailed routing with laypnr's routed-design repair
# The hook uses a command of laypnr's own, so it is set here rather than in
# the layout settings.
export POST_DETAIL_ROUTE_TCL = $(CURDIR)/tools/route_hold_eco.tcl

# Tree building with a bound on skew
# The tree builder spends skew on timing unless a bound is given. With the
# clock gates of synthesis it left clk_ring 55.0 ps of skew at the tree step
# (R17: 39.5 ps) and 68.6 ps routed at the slow corner (R18k), against 60 ps.
# The bound counts a reserve for routing. The stock arguments are repeated,
# since CTS_ARGS replaces them; flow/cts_setup.tcl gives the buffer list.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 35

# Hold repair after the tree and on the routed design pads only the ends
# that miss the margin; by default it also pads ends that meet it narrowly.
# The option is the router's own, so the layout's scripts take it from here.
export LLS_HOLD_ARGS = -hold_missed_only

# The stock Makefile reruns synthesis on every call unless its two outputs
# are marked old with -o (full paths).
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=4 \
	SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts route finish flow-clean

synth: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(REGFILE_LEF)

# Run-time copy of the 128x64 register file's abstract
# The kit's copy runs its M4 supply bars to 48 nm from the pin edge, past
# its own M4 obstruction, and the router then leaves spacing faults and
# shorts at the pins beside the bars. The copy starts the bars 96 nm in, as
# the 64x64 register file does.
$(REGFILE_LEF): $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
	@mkdir -p $(@D)
	sed 's/RECT 0\.048 \([0-9.]*\) 8\.312 /RECT 0.096 \1 8.264 /' $< > $@
	@echo "platform: $$(grep -c 'RECT 0.096 .* 8.264' $@) supply bars moved in $@"

$(SYNTH_NETLIST): $(SYNTH_RTL) $(wildcard constraints/*.sdc) tools/synth.tcl
	@mkdir -p $(SYNTH_DIR) $(FLOW_LOGS)
	LLS_NUM_VC=$(LLS_NUM_VC) LLS_CLOCK_GATING=$(LLS_CLOCK_GATING) LLS_CLOCK_GATE_MAX_BITS=$(LLS_CLOCK_GATE_MAX_BITS) SYNTH_RTL="$(SYNTH_RTL)" SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SYNTH_DIR) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(GATESYN) tools/synth.tcl > $(FLOW_LOGS)/1_gatesyn.log 2>&1; \
	status=$$?; grep -E 'FLOW-040|Error' $(FLOW_LOGS)/1_gatesyn.log; exit $$status

# A new netlist also takes away the stock flow's first database, which the
# -o marks below would otherwise keep from the netlist before.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	@mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc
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

finish: synth
	$(ORFS) finish

flow-clean:
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(SYNTH_DIR) \
	  $(FLOW_WORK)/objects/asap7/sombor_lls/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/reports/asap7/sombor_lls/$(FLOW_VARIANT)

.PHONY: place-timing place-def route-timing
place-timing: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/place_timing.tcl RUN_LOG_NAME_STEM=3_place_timing

route-timing: finish
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/route_timing.tcl RUN_LOG_NAME_STEM=6_route_timing

# Placed DEF for the floorplan check and the early sign-off
# The other tools cannot read laypnr's database, so the layout is handed on
# as DEF.
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

place-def: $(PLACED_DEF)

$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/place_def.tcl RUN_LOG_NAME_STEM=3_place_def

# Routed DEF before the leakage recovery, the start of the frozen check
$(FLOW_RESULTS)/5_route.def: $(FLOW_RESULTS)/5_route.odb
	DEF_STAGE=5_route $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/place_def.tcl RUN_LOG_NAME_STEM=5_route_def

# Tree-step DEF for the clock correlation
$(FLOW_RESULTS)/4_cts.def: $(FLOW_RESULTS)/4_cts.odb
	DEF_STAGE=4_cts $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/place_def.tcl RUN_LOG_NAME_STEM=4_cts_def

# The stock Makefile does not see changes of the layout scripts, so their
# stages are removed first.
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(REGFILE_LEF) $(wildcard flow/*.tcl) flow/config.mk
	rm -f $(FLOW_RESULTS)/2_*.odb $(FLOW_RESULTS)/3_*.odb
	$(ORFS) place

# Hand-off views written by laypnr
# Only laypnr reads its own database. Each corner's timing model is written
# in a session of its own, since with several corners loaded the fast model
# takes slow delays. The rest of the hand-off is in scripts/handoff.mk.
HANDOFF ?= build/handoff
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
ROUTED_SPEF = $(FLOW_RESULTS)/6_final.spef
LAYOUT_SESSION = FLOW_HOME=$(FLOW_HOME) $(LAYPNR) -no_init -threads 4 -exit

# A checkout is newer than any layout, so the final database is built only
# where none exists. make finish rebuilds it on purpose.
$(FINAL_ODB) $(ROUTED_SPEF) $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.gds &:
	$(MAKE) finish

# Run a laypnr session and show its progress lines
# $(1) names the log, $(2) the prefix of the progress lines, $(3) the session.
define laypnr_view
	@mkdir -p $(HANDOFF)/logs
	@$(3) > $(HANDOFF)/logs/$(1).log 2>&1; status=$$?; grep '^$(2):' $(HANDOFF)/logs/$(1).log; \
	  if [ $$status -ne 0 ]; then echo "$(2): failed, see $(HANDOFF)/logs/$(1).log"; exit 1; fi
endef

$(HANDOFF)/sombor_lls_%.lib: $(FINAL_ODB) $(ROUTED_SPEF) scripts/timing_view.tcl scripts/load_layout.tcl $(wildcard constraints/*.sdc)
	$(call laypnr_view,view_$*,view,LAYOUT=$(FINAL_ODB) SPEF=$(ROUTED_SPEF) MODE=model CORNERS=$* LIBRARY=$@ \
	  $(LAYOUT_SESSION) scripts/timing_view.tcl)

$(HANDOFF)/sombor_lls.lef $(HANDOFF)/sombor_lls.v $(HANDOFF)/sombor_lls_sim.v &: $(FINAL_ODB) scripts/layout_views.tcl
	$(call laypnr_view,layout_views,views,LAYOUT=$(FINAL_ODB) VIEWS=$(HANDOFF) $(LAYOUT_SESSION) scripts/layout_views.tcl)

$(HANDOFF)/sombor_lls_%.sdc: $(FINAL_ODB) $(ROUTED_SPEF) scripts/handoff_sdc.tcl scripts/load_layout.tcl $(wildcard constraints/*.sdc)
	$(call laypnr_view,constraints_$*,constraints,LAYOUT=$(FINAL_ODB) SPEF=$(ROUTED_SPEF) MODE=$* \
	  CORNERS="slow typical fast" OUTPUT=$@ LAYOUT_RUN=$(LAYOUT_RUN) LAYOUT_COMMIT=$(LAYOUT_COMMIT) \
	  $(LAYOUT_SESSION) scripts/handoff_sdc.tcl)
