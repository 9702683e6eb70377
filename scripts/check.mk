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

# Routed design gate
# Each mode at each corner in a session of its own. A miss passes only where
# signoff/pending lists it under the sign-off check that judges it.
ROUTE_GATE = LAYOUT=$(FLOW_RESULTS)/6_final.def SPEF=$(FLOW_RESULTS)/6_final.spef \
	DRC_REPORT=$(FLOW_WORK)/reports/asap7/sombor_lls/$(FLOW_VARIANT)/5_route_drc.rpt \
	PENDING=signoff/pending FLOW_HOME=$(FLOW_HOME)

.PHONY: route-gate route-gate-bad

# The four sessions run side by side, each into its own log.
route-gate: $(FLOW_RESULTS)/6_final.def
	@mkdir -p $(CHECK_LOGS)
	@pids=""; \
	for run in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${run%%:*}; corner=$${run##*:}; \
	  $(ROUTE_GATE) MODE=$$mode CORNERS=$$corner $(OPENROAD) -no_init -exit scripts/route_gate.tcl \
	    > $(CHECK_LOGS)/route_gate_$${mode}_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=$$((failed + 1)); done; \
	for run in func_slow func_fast shift_slow shift_fast; do \
	  echo "gate: $$run"; grep '^gate:' $(CHECK_LOGS)/route_gate_$$run.log; \
	done; \
	echo "gate: $$failed of 4 sessions failed"; \
	test $$failed -eq 0

# The bad case: one router marker and the ring clock at half its period,
# with an empty pending list, must fail on both.
route-gate-bad: $(FLOW_RESULTS)/6_final.def
	@mkdir -p $(CHECK_LOGS)
	@echo "gate: running on a bad case, which must fail"
	@$(ROUTE_GATE) MODE=func CORNERS=slow DRC_REPORT=tests/cases/route_drc_bad.rpt PENDING=/dev/null \
	  EXTRA_SDC=tests/cases/period_cut.sdc $(OPENROAD) -no_init -exit scripts/route_gate.tcl \
	  > $(CHECK_LOGS)/route_gate_bad.log 2>&1; status=$$?; grep '^gate:' $(CHECK_LOGS)/route_gate_bad.log; \
	if [ $$status -eq 0 ]; then echo "gate: the bad case passed"; exit 1; fi; \
	grep -q '^gate: FAIL drc:' $(CHECK_LOGS)/route_gate_bad.log || { echo "gate: the marker was not found"; exit 1; }; \
	grep -q '^gate: FAIL setup:' $(CHECK_LOGS)/route_gate_bad.log || { echo "gate: the cut period was not found"; exit 1; }; \
	echo "gate: the bad case failed as expected"
	@echo "gate: the cut period with the project's pending list, whose listed endpoints must not pass the others"
	@$(ROUTE_GATE) MODE=func CORNERS=slow EXTRA_SDC=tests/cases/period_cut.sdc $(OPENROAD) -no_init -exit scripts/route_gate.tcl \
	  > $(CHECK_LOGS)/route_gate_bad_listed.log 2>&1; status=$$?; grep '^gate: FAIL setup:' $(CHECK_LOGS)/route_gate_bad_listed.log | cut -c1-160; \
	if [ $$status -eq 0 ]; then echo "gate: the cut period passed with the pending list"; exit 1; fi; \
	grep -q '^gate: FAIL setup: .*failing endpoints not listed' $(CHECK_LOGS)/route_gate_bad_listed.log || { echo "gate: the unlisted endpoints were not named"; exit 1; }; \
	echo "gate: the listed endpoints passed no other"
