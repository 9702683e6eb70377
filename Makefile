# Sombor-LLS build

SIGNOFF ?= signoff
CONFIG = signoff/sombor_lls.toml
CONFIG_1500 = signoff/sombor_lls_1500.toml
CONFIG_ECO = signoff/sombor_lls_eco1.toml
CONFIG_ECO_1500 = signoff/sombor_lls_eco1_1500.toml
OUT = build/signoff

# Ring-clock grade of the layout checks and hand-off views: 1500 or 1410
GRADE ?= 1500
export GRADE
HANDOFF ?= build/handoff/$(GRADE)

include tools/flow.mk
include tools/sim.mk
include tools/scan.mk
include tools/equivalence.mk
include scripts/check.mk
include flow/checks.mk
include scripts/handoff.mk
include eco/eco.mk
include tools/eco.mk

.PHONY: all ci lock bench early model signoff picture clean macro-views grade-design

all: finish

# Memory power views for the sign-off
# Copies of the kit's macro Liberty views without power tables, so that the
# memories' power is the specification's figure alone (see the script).
MACRO_VIEWS = $(foreach m,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(FLOW_WORK)/platform/$(m).lib)

macro-views: $(MACRO_VIEWS)

$(FLOW_WORK)/platform/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_power_view.py
	@mkdir -p $(@D)
	python3 scripts/macro_power_view.py $< $@

# Design description of the 1.5 GHz grade
GRADE_DESIGN = build/grade/design_1500.json

grade-design: $(GRADE_DESIGN)

$(GRADE_DESIGN): design.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py design.json 0.666 constraints/sombor_lls_1500_func.sdc $@

# Sign-off groups that need only the sources
lock:
	$(SIGNOFF) lock

bench: $(MACRO_VIEWS)
	$(SIGNOFF) run $(CONFIG) -j 4 --only lock,design,bench,mutants,coverage --out $(OUT)/bench

# Constraints and taps on the placed design
# The layout is closed at the 1.5 GHz grade, so its early sign-off is that
# grade's.
early: place-def $(MACRO_VIEWS) $(GRADE_DESIGN)
	$(SIGNOFF) run $(CONFIG_1500) -j 6 --early $(PLACED_DEF) --out $(OUT)/early

# Protocol models, outside CI
model:
	$(MAKE) -C models

# Continuous integration
# After the memory views, four branches run side by side: the simulations
# and the bench, the early sign-off of the placed design, the routed-design
# gate with the equivalence check and the scan simulation, and the layout target checks.
# The early sign-off takes the longest, so it starts as soon as placement
# ends. Each step writes its own log and its time to build/ci/times. A layout
# check whose miss is listed in signoff/pending still runs, and fails CI only
# where the list lacks it.
CI_STEP = scripts/ci_step.sh

.PHONY: ci ci-simulation ci-place ci-early ci-route ci-gate ci-checks ci-eco ci-eco-bench

ci:
	@rm -rf build/ci
	@$(CI_STEP) macro-views
	@$(MAKE) --no-print-directory -j 6 ci-simulation ci-early ci-gate ci-checks ci-eco ci-eco-bench
	@sort -k3 -n -r build/ci/times | awk '{printf "ci: %-20s exit %s, %5d s\n", $$1, $$2, $$3}'
	@echo "ci: all steps passed"

ci-simulation:
	@$(CI_STEP) unit
	@$(CI_STEP) xcheck-grades
	@$(CI_STEP) xcheck-bad
	@$(CI_STEP) fifo-limit
	@$(CI_STEP) fifo-limit-bad
	@$(CI_STEP) stop-bad
	@$(CI_STEP) bench

ci-place:
	@$(CI_STEP) place-def

ci-early: ci-place
	@$(CI_STEP) early

ci-route: ci-place
	@$(CI_STEP) check-floorplan
	@$(CI_STEP) check-floorplan-bad
	@$(CI_STEP) finish

ci-gate: ci-route
	@$(CI_STEP) route-gate
	@$(CI_STEP) route-gate-bad
	@$(CI_STEP) equivalence
	@$(CI_STEP) scan-shift
	@$(CI_STEP) scan-shift-bad

# ECO 1: the stage on the released layout, its routed-design gate, the proof
# of its netlist against the patched RTL, the scan chains and the new bench
# run on the netlist. The patched bench runs on its own branch.
ci-eco: ci-route
	@$(CI_STEP) eco-layout
	@$(CI_STEP) eco-route-gate
	@$(CI_STEP) eco-equivalence
	@$(CI_STEP) eco-scan-shift
	@$(CI_STEP) eco-test-routed

ci-eco-bench:
	@$(CI_STEP) eco-test
	@$(CI_STEP) eco-test-released
	@$(CI_STEP) eco-bench

ci-checks: ci-route
	@$(CI_STEP) check-utilization utilization
	@$(CI_STEP) check-clock-tree clock_tree
	@$(CI_STEP) check-schedule clock_schedule
	@$(CI_STEP) check-hold-buffers hold_buffers
	@$(CI_STEP) check-slvt slvt
	@$(CI_STEP) check-layout-bad

# ECO 1 targets on the ECO's layout and the patched sources
ECO_VARIANT_RESULTS = $(FLOW_WORK)/results/asap7/sombor_lls/eco1
ECO_RTL_FILES = $(filter-out $(ECO_RTL)/sombor_lls.sv,$(wildcard $(ECO_RTL)/*.sv)) $(ECO_RTL)/sombor_lls.sv $(wildcard $(ECO_RTL)/models/*.sv)

.PHONY: eco-route-gate eco-equivalence eco-scan-shift eco-test-routed eco-bench eco-check-layout eco-xcheck-grades

eco-route-gate: eco-layout
	@$(MAKE) --no-print-directory route-gate FLOW_VARIANT=eco1

# The hints of the ECO's proof are synthesis's stages with each register's
# instance in R21 named: the spare flops and the count registers, which keep
# the names that synthesis gave them in R20. Without them the search found no
# relation between the registers in 30 minutes.
ECO_HINTS = $(ECO_WORK)/hints

$(ECO_HINTS)/ladder.txt: $(ECO_SYNTH) $(ECO_VARIANT_RESULTS)/6_final.v scripts/eco_hints.py
	@rm -rf $(ECO_HINTS)
	@cp -r $(ECO_SYNTH_DIR)/stages $(ECO_HINTS)
	python3 scripts/eco_hints.py $(ECO_SYNTH_DIR)/stages/ladder.txt $(ECO_VARIANT_RESULTS)/eco_cells.txt \
	  $(ECO_VARIANT_RESULTS)/6_final.v $@

eco-equivalence: eco-layout eco-synth $(ECO_HINTS)/ladder.txt
	@$(MAKE) --no-print-directory equivalence EQ_WORK=build/eqcheck/eco1 EQ_NETLIST=$(ECO_VARIANT_RESULTS)/6_final.v \
	  "EQ_RTL=$(filter-out $(ECO_RTL)/models/%,$(wildcard $(ECO_RTL)/*.sv))" EQ_STAGES=$(ECO_HINTS) EQ_SYNTH_NETLIST=$(ECO_SYNTH)

eco-scan-shift: eco-layout
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_VARIANT_RESULTS)/6_final.v SCAN_WORK=build/scan/eco1

eco-test-routed: eco-layout
	@$(MAKE) --no-print-directory eco-test-gates NETLIST=$(ECO_VARIANT_RESULTS)/6_final.v EXPECT=pass

eco-bench: $(MACRO_VIEWS) eco-rtl eco-tb $(ECO_DESIGN)
	$(SIGNOFF) run $(CONFIG_ECO) -j 4 --only lock,design,bench,mutants,coverage --out $(OUT)/bench_eco

# The placement is the released one, so its utilization is read there.
eco-check-layout: eco-layout
	@$(MAKE) --no-print-directory check-utilization
	@$(MAKE) --no-print-directory check-clock-tree check-schedule check-hold-buffers check-slvt FLOW_VARIANT=eco1

eco-xcheck-grades: eco-rtl
	@$(MAKE) --no-print-directory xcheck-grades "SIM_RTL=$(ECO_RTL_FILES)" SIM_WORK=build/sim/eco

# Layout picture for the README
# Drawn at 0.2 um a pixel so that the rows show, then halved and reduced to
# 64 colours to stay small.
picture: $(FLOW_RESULTS)/6_final.def
	@mkdir -p build/picture
	DEF=$< IMAGE=build/picture/layout.png RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_image.tcl
	convert build/picture/layout.png -resize 50% -colors 64 doc/layout.png

# Whole sign-off of a clean build
# R21, the ECO, and R20, the released layout, are each signed off at both
# grades: two waves of two runs side by side at six threads each. Four runs
# at once ran out of memory on a machine of 47 GB, where each run's own
# process grows to 8 to 10 GB and the OOM killer stopped three of the four.
# The project's own target checks, the scan shift simulation and the
# four-state reset check at both grades then run on R21 and the patched RTL,
# also when a sign-off fails. Add --record to SIGNOFF_FLAGS to renew
# runs/signoff.csv; an empty wave is skipped.
SIGNOFF_FLAGS ?=
SIGNOFF_WAVE_1 ?= eco1:$(CONFIG_ECO) eco1_1500:$(CONFIG_ECO_1500)
SIGNOFF_WAVE_2 ?= full:$(CONFIG) full_1500:$(CONFIG_1500)

signoff: finish place-def $(FLOW_RESULTS)/5_route.def $(MACRO_VIEWS) $(GRADE_DESIGN) eco-layout eco-synth eco-rtl eco-tb $(ECO_DESIGN) $(ECO_DESIGN_1500)
	@mkdir -p $(OUT)
	@status=0; \
	for wave in "$(SIGNOFF_WAVE_1)" "$(SIGNOFF_WAVE_2)"; do \
	  [ -n "$$wave" ] || continue; \
	  echo "signoff: $$wave side by side"; \
	  pids=""; \
	  for run in $$wave; do \
	    name=$${run%%:*}; config=$${run#*:}; \
	    $(SIGNOFF) run $$config -j 6 $(SIGNOFF_FLAGS) --out $(OUT)/$$name > $(OUT)/$$name.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  set -- $$wave; \
	  for pid in $$pids; do \
	    wait $$pid; run_status=$$?; name=$${1%%:*}; shift; \
	    echo "signoff: $$name, exit $$run_status"; tail -3 $(OUT)/$$name.log; \
	    [ $$run_status -eq 0 ] || status=1; \
	  done; \
	done; \
	$(MAKE) --no-print-directory eco-check-layout eco-scan-shift eco-xcheck-grades || status=1; \
	exit $$status

clean:
	rm -rf build/*
