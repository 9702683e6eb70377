# Floorplan and scan checks

OPENROAD ?= openroad
FLOORPLAN_CHECK = FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
FLOORPLAN_BAD = tests/cases/floorplan_bad.def

.PHONY: check-floorplan check-floorplan-bad

check-floorplan: place-def
	DEF=$(PLACED_DEF) $(FLOORPLAN_CHECK)

# Run the check on the bad case
# It must fail, and for the faults that the case was built with, so that a
# check that stops early or passes everything is caught.
check-floorplan-bad:
	@mkdir -p $(FLOW_WORK)
	@echo "check: running on $(FLOORPLAN_BAD), which must fail"
	@DEF=$(FLOORPLAN_BAD) $(FLOORPLAN_CHECK) > $(FLOW_WORK)/floorplan_bad.log 2>&1; \
	status=$$?; grep '^check:' $(FLOW_WORK)/floorplan_bad.log; \
	if [ $$status -ne 1 ]; then echo "check: expected exit status 1, got $$status"; exit 1; fi; \
	for name in outline macro_orientation keep_out pin_sides signal_layers scan_chains; do \
	  grep -q "^check: FAIL $$name:" $(FLOW_WORK)/floorplan_bad.log || { echo "check: $$name did not fail"; exit 1; }; \
	done; \
	grep -q "crosses clk_phy_tx clk_ring" $(FLOW_WORK)/floorplan_bad.log || { echo "check: the mixed chain was not found"; exit 1; }; \
	grep -q "ends on the synchronizer stage" $(FLOW_WORK)/floorplan_bad.log || { echo "check: the synchronizer at a chain end was not found"; exit 1; }; \
	echo "check: the bad case failed as expected"
