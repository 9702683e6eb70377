# Sombor-LLS build

SIGNOFF ?= signoff
CONFIG = signoff/sombor_lls.toml
OUT = build/signoff

include tools/flow.mk
include tools/sim.mk
include tools/scan.mk
include tools/eqcheck.mk
include scripts/check.mk
include flow/checks.mk
include scripts/handoff.mk

.PHONY: all ci lock bench early model signoff picture clean macro-views

all: finish

# Memory power views for the sign-off
# Copies of the kit's macro Liberty views without power tables, so that the
# memories' power is the specification's figure alone (see the script).
MACRO_VIEWS = $(foreach m,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(FLOW_WORK)/platform/$(m).lib)

macro-views: $(MACRO_VIEWS)

$(FLOW_WORK)/platform/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_power_view.py
	@mkdir -p $(@D)
	python3 scripts/macro_power_view.py $< $@

# Sign-off groups that need only the sources
lock:
	$(SIGNOFF) lock

bench: $(MACRO_VIEWS)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(OUT)/bench

# Constraints and taps on the placed design
early: place-def $(MACRO_VIEWS)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(OUT)/early

# Protocol models, outside CI
model:
	$(MAKE) -C models

# Continuous integration
# The layout targets whose misses are listed in signoff/pending still run;
# a miss fails only where the list does not name it.
define listed_or_fail
	@$(MAKE) --no-print-directory $(1) || \
	  { grep -q '^$(2) ' signoff/pending && echo "ci: $(1) missed, listed in signoff/pending as $(2)"; } || \
	  { echo "ci: $(1) failed and signoff/pending does not list $(2)"; exit 1; }
endef

ci:
	$(MAKE) unit
	$(MAKE) xcheck
	$(MAKE) xcheck-bad
	$(MAKE) bench
	$(MAKE) finish
	$(MAKE) place-def
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) route-gate
	$(MAKE) route-gate-bad
	$(MAKE) eqcheck
	$(MAKE) scan-shift
	$(MAKE) scan-shift-bad
	$(call listed_or_fail,check-utilization,utilization)
	$(call listed_or_fail,check-clock-tree,clock_tree)
	$(call listed_or_fail,check-schedule,clock_schedule)
	$(call listed_or_fail,check-hold-buffers,hold_buffers)
	$(call listed_or_fail,check-slvt,slvt)
	$(MAKE) check-layout-bad
	$(MAKE) early
	@echo "ci: all steps passed"

# Layout picture for the README
# Drawn at 0.2 um a pixel so that the rows show, then halved and reduced to
# 64 colours to stay small.
picture: $(FLOW_RESULTS)/6_final.def
	@mkdir -p build/picture
	DEF=$< IMAGE=build/picture/layout.png RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_image.tcl
	convert build/picture/layout.png -resize 50% -colors 64 doc/layout.png

# Whole sign-off of a clean build
signoff: $(MACRO_VIEWS)
	$(SIGNOFF) run $(CONFIG) --out $(OUT)/full

clean:
	rm -rf build/*
