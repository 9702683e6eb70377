# Sombor-LLS build

SIGNOFF ?= signoff
CONFIG = signoff/sombor_lls.toml
CONFIG_1500 = signoff/sombor_lls_1500.toml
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

.PHONY: ci ci-simulation ci-place ci-early ci-route ci-gate ci-checks

ci:
	@rm -rf build/ci
	@$(CI_STEP) macro-views
	@$(MAKE) --no-print-directory -j 6 ci-simulation ci-early ci-gate ci-checks
	@sort -k3 -n -r build/ci/times | awk '{printf "ci: %-20s exit %s, %5d s\n", $$1, $$2, $$3}'
	@echo "ci: all steps passed"

ci-simulation:
	@$(CI_STEP) unit
	@$(CI_STEP) xcheck-grades
	@$(CI_STEP) xcheck-bad
	@$(CI_STEP) fifo-limit
	@$(CI_STEP) fifo-limit-bad
	@$(CI_STEP) stop-bad
	@$(CI_STEP) header-rate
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

ci-checks: ci-route
	@$(CI_STEP) check-utilization utilization
	@$(CI_STEP) check-clock-tree clock_tree
	@$(CI_STEP) check-schedule clock_schedule
	@$(CI_STEP) check-hold-buffers hold_buffers
	@$(CI_STEP) check-slvt slvt
	@$(CI_STEP) check-layout-bad

# Layout picture for the README
# Drawn at 0.2 um a pixel so that the rows show, then halved and reduced to
# 64 colours to stay small.
picture: $(FLOW_RESULTS)/6_final.def
	@mkdir -p build/picture
	DEF=$< IMAGE=build/picture/layout.png RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_image.tcl
	convert build/picture/layout.png -resize 50% -colors 64 doc/layout.png

# Whole sign-off of a clean build
# Both grades are signed off on the one layout, side by side at six threads
# each; each run's own process grows to 8 to 10 GB, and four at once ran out
# of memory on a machine of 47 GB. The project's own target checks, the scan
# shift simulation and the four-state reset check at both grades then run,
# also when a sign-off fails. Add --record to SIGNOFF_FLAGS to renew
# runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_RUNS ?= full:$(CONFIG) full_1500:$(CONFIG_1500)

signoff: finish place-def $(FLOW_RESULTS)/5_route.def $(MACRO_VIEWS) $(GRADE_DESIGN)
	@mkdir -p $(OUT)
	@status=0; pids=""; \
	for run in $(SIGNOFF_RUNS); do \
	  name=$${run%%:*}; config=$${run#*:}; \
	  $(SIGNOFF) run $$config -j 6 $(SIGNOFF_FLAGS) --out $(OUT)/$$name > $(OUT)/$$name.log 2>&1 & pids="$$pids $$!"; \
	done; \
	set -- $(SIGNOFF_RUNS); \
	for pid in $$pids; do \
	  wait $$pid; run_status=$$?; name=$${1%%:*}; shift; \
	  echo "signoff: $$name, exit $$run_status"; tail -3 $(OUT)/$$name.log; \
	  [ $$run_status -eq 0 ] || status=1; \
	done; \
	$(MAKE) --no-print-directory check-utilization check-clock-tree check-schedule check-hold-buffers check-slvt scan-shift xcheck-grades || status=1; \
	exit $$status

clean:
	rm -rf build/*
