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

.PHONY: all ci lock bench early model signoff clean

all: finish

# Sign-off groups that need only the sources
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(OUT)/bench

# Constraints and taps on the placed design
early: place-def
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(OUT)/early

# Protocol models, outside CI
model:
	$(MAKE) -C models

# Continuous integration
ci:
	$(MAKE) unit
	$(MAKE) xcheck
	$(MAKE) xcheck-bad
	$(MAKE) bench
	$(MAKE) place-def
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) early
	@echo "ci: all steps passed"

# Whole sign-off of a clean build
signoff:
	$(SIGNOFF) run $(CONFIG) --out $(OUT)/full

clean:
	rm -rf build/*
