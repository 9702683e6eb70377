# Measured results, integration tables, pin map and timing-model check

OPENROAD ?= openroad
STA ?= sta
LAYOUT_RUN ?= R22
LAYOUT_COMMIT ?= 5c41234
HANDOFF ?= build/handoff
FIGURES = $(FLOW_WORK)/figures/$(FLOW_VARIANT)/$(GRADE)
CORNER_NAMES = slow typical fast
FIGURE_FILES = $(foreach corner,$(CORNER_NAMES),$(FIGURES)/$(corner).txt)
MODEL_FILES = $(foreach corner,$(CORNER_NAMES),$(HANDOFF)/sombor_lls_$(corner).lib)
LAYOUT_INFO = LAYOUT_RUN=$(LAYOUT_RUN) LAYOUT_COMMIT=$(LAYOUT_COMMIT)
OPEN_SESSION = FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -threads 4 -exit
STA_SESSION = FLOW_HOME=$(FLOW_HOME) $(STA) -no_init -threads 4 -exit

.PHONY: handoff measured-results measured-results-bad integration-tables integration-tables-bad pin-map check-models check-models-bad handoff-constraints

# Routed figures at each corner
# Each corner is timed in a session of its own from the final DEF and its
# parasitics, with the functional constraints.
$(FIGURES)/%.txt: $(FINAL_DEF) $(FINAL_SPEF) scripts/corner_figures.tcl scripts/clock_arrivals.tcl \
		scripts/schedule_table.tcl scripts/load_layout.tcl doc/clock_schedule.rst $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	@echo "figures: timing the $* corner"
	@$(FINAL_TIMING) MODE=func CORNERS=$* FIGURES=$@.part $(OPEN_SESSION) scripts/corner_figures.tcl \
	  > $(FIGURES)/$*.log 2>&1; status=$$?; grep '^figures:' $(FIGURES)/$*.log; \
	  if [ $$status -ne 0 ]; then echo "figures: the $* corner failed, see $(FIGURES)/$*.log"; exit 1; fi
	mv $@.part $@

# Measured results page
measured-results: $(FIGURE_FILES)
	FIGURES_DIR=$(FIGURES) $(LAYOUT_INFO) CHECKOUT_COMMIT=$$(git rev-parse --short HEAD) \
	  OUTPUT=doc/measured_results.rst tclsh scripts/measured_results.tcl

# Run the results page on figures with a corner and a group missing
# Each must stop with its FAIL line and write no page.
measured-results-bad: $(FIGURE_FILES)
	@mkdir -p $(FIGURES)/bad/no_corner $(FIGURES)/bad/no_group
	@echo "results: writing the page without the fast corner and without one group, which must fail"
	@cp $(FIGURES)/slow.txt $(FIGURES)/typical.txt $(FIGURES)/bad/no_corner/
	@cp $(FIGURE_FILES) $(FIGURES)/bad/no_group/
	@sed -i '/^group rx_buffer /d' $(FIGURES)/bad/no_group/typical.txt
	@for case in no_corner no_group; do \
	  rm -f $(FIGURES)/bad/$$case/page.rst; \
	  FIGURES_DIR=$(FIGURES)/bad/$$case $(LAYOUT_INFO) CHECKOUT_COMMIT=bad OUTPUT=$(FIGURES)/bad/$$case/page.rst \
	    tclsh scripts/measured_results.tcl > $(FIGURES)/bad/$$case.log 2>&1; status=$$?; \
	  grep '^results:' $(FIGURES)/bad/$$case.log; \
	  if [ $$status -eq 0 ] || [ -e $(FIGURES)/bad/$$case/page.rst ]; then echo "results: the $$case case passed"; exit 1; fi; \
	done
	@grep -q 'no figures for the fast corner' $(FIGURES)/bad/no_corner.log || { echo "results: the missing corner was not named"; exit 1; }
	@grep -q 'group rx_buffer was not measured at the typical corner' $(FIGURES)/bad/no_group.log || \
	  { echo "results: the missing group was not named"; exit 1; }
	@echo "results: both bad cases failed as expected"

# Integration tables page
# The expected pins come from the RTL's ports and the budgets from the
# functional constraints.
PIN_TABLE = $(HANDOFF)/sombor_lls_pins.csv
INTEGRATION_INPUTS = RTL_TOP=rtl/sombor_lls.sv LLS_NUM_VC=$(LLS_NUM_VC) PORT_CONSTRAINTS=constraints/ports_func.sdc

integration-tables: $(FIGURE_FILES) $(PIN_TABLE)
	FIGURES_DIR=$(FIGURES) PIN_TABLE=$(PIN_TABLE) $(INTEGRATION_INPUTS) $(LAYOUT_INFO) \
	  CHECKOUT_COMMIT=$$(git rev-parse --short HEAD) OUTPUT=doc/integration_tables.rst tclsh scripts/integration_tables.tcl

# Run the integration tables on damaged copies
# One copy lacks the fast corner, one the typical corner's clk_phy_rx
# arrival, one the slow corner's pass-through ports and one the pin
# ring_inj_msg[575]. Each must stop with its FAIL line and write no page.
INTEGRATION_BAD = $(FIGURES)/bad/integration

integration-tables-bad: $(FIGURE_FILES) $(PIN_TABLE)
	@echo "integration: writing the tables from four damaged copies, each of which must fail"
	@rm -rf $(INTEGRATION_BAD)
	@for case in no_corner no_clock no_interface no_pin; do \
	  mkdir -p $(INTEGRATION_BAD)/$$case; \
	  cp $(FIGURE_FILES) $(PIN_TABLE) $(INTEGRATION_BAD)/$$case/; \
	done
	@rm $(INTEGRATION_BAD)/no_corner/fast.txt
	@sed -i '/^clock clk_phy_rx /d' $(INTEGRATION_BAD)/no_clock/typical.txt
	@sed -i '/^port interface passthru /d' $(INTEGRATION_BAD)/no_interface/slow.txt
	@sed -i '/^ring_inj_msg\[575\],/d' $(INTEGRATION_BAD)/no_pin/$(notdir $(PIN_TABLE))
	@for case in no_corner no_clock no_interface no_pin; do \
	  FIGURES_DIR=$(INTEGRATION_BAD)/$$case PIN_TABLE=$(INTEGRATION_BAD)/$$case/$(notdir $(PIN_TABLE)) \
	    $(INTEGRATION_INPUTS) $(LAYOUT_INFO) CHECKOUT_COMMIT=bad OUTPUT=$(INTEGRATION_BAD)/$$case/page.rst \
	    tclsh scripts/integration_tables.tcl > $(INTEGRATION_BAD)/$$case.log 2>&1; status=$$?; \
	  grep '^integration: FAIL' $(INTEGRATION_BAD)/$$case.log | sed "s/^/$$case: /"; \
	  if [ $$status -eq 0 ] || [ -e $(INTEGRATION_BAD)/$$case/page.rst ]; then echo "integration: the $$case case passed"; exit 1; fi; \
	done
	@grep -q 'FAIL no figures for the fast corner' $(INTEGRATION_BAD)/no_corner.log || \
	  { echo "integration: the missing corner was not named"; exit 1; }
	@grep -q 'FAIL clock clk_phy_rx has no mean arrival at the typical corner' $(INTEGRATION_BAD)/no_clock.log || \
	  { echo "integration: the missing clock was not named"; exit 1; }
	@grep -q 'FAIL no passthru input ports at the slow corner' $(INTEGRATION_BAD)/no_interface.log || \
	  { echo "integration: the missing interface was not named"; exit 1; }
	@grep -q 'FAIL pin ring_inj_msg\[575\] is not in the pin table' $(INTEGRATION_BAD)/no_pin.log || \
	  { echo "integration: the missing pin was not named"; exit 1; }
	@echo "integration: every damaged copy failed as expected"

# Pin map page
pin-map: $(HANDOFF)/sombor_lls.lef
	ABSTRACT=$< PIN_TABLE=$(HANDOFF)/sombor_lls_pins.csv PIN_MAP=doc/pin_map.rst $(LAYOUT_INFO) \
	  $(OPEN_SESSION) scripts/pin_map.tcl

# Hand-off views
# Every view is written from the final database into HANDOFF. The timing
# models, the abstract, the netlists and the mode constraints are written by
# the router's own sessions (tools/flow.mk).
handoff: $(MODEL_FILES) $(HANDOFF)/sombor_lls.lef $(HANDOFF)/sombor_lls.v $(HANDOFF)/sombor_lls_sim.v \
		$(HANDOFF)/sombor_lls.gds $(HANDOFF)/sombor_lls.spef \
		$(HANDOFF)/sombor_lls_func.sdc $(HANDOFF)/sombor_lls_shift.sdc handoff-constraints \
		$(HANDOFF)/sombor_lls_schedule.csv $(HANDOFF)/sombor_lls_pins.csv
	@ls -l $(HANDOFF)/*.*

$(HANDOFF)/sombor_lls.gds: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/sombor_lls.spef: $(FINAL_SPEF)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/sombor_lls_schedule.csv: $(FIGURE_FILES) scripts/measured_results.tcl
	@mkdir -p $(@D)
	FIGURES_DIR=$(FIGURES) $(LAYOUT_INFO) CHECKOUT_COMMIT=$$(git rev-parse --short HEAD) \
	  SCHEDULE_TABLE=$@ tclsh scripts/measured_results.tcl

$(HANDOFF)/sombor_lls_pins.csv: $(HANDOFF)/sombor_lls.lef scripts/pin_map.tcl
	ABSTRACT=$< PIN_TABLE=$@ $(LAYOUT_INFO) $(OPEN_SESSION) scripts/pin_map.tcl

# Read each mode's constraints against the simulation netlist
# Any warning, such as a name that matches nothing, fails.
handoff-constraints: $(HANDOFF)/sombor_lls_func.sdc $(HANDOFF)/sombor_lls_shift.sdc $(HANDOFF)/sombor_lls_sim.v
	@mkdir -p $(HANDOFF)/logs
	@for mode in func shift; do \
	  CONSTRAINTS=$(HANDOFF)/sombor_lls_$$mode.sdc NETLIST=$(HANDOFF)/sombor_lls_sim.v WORK=$(HANDOFF)/logs \
	    $(STA_SESSION) scripts/read_constraints.tcl > $(HANDOFF)/logs/read_$$mode.log 2>&1; status=$$?; \
	  grep '^constraints:' $(HANDOFF)/logs/read_$$mode.log; \
	  if [ $$status -ne 0 ]; then exit 1; fi; \
	done

# Compare each corner's model with the flat timing
# Every corner runs, and the check fails if any of them fails.
check-models: $(FIGURE_FILES) $(MODEL_FILES)
	@status=0; \
	for corner in $(CORNER_NAMES); do \
	  CORNER=$$corner MODEL=$(HANDOFF)/sombor_lls_$$corner.lib FIGURES=$(FIGURES)/$$corner.txt \
	    NETLIST=$(FLOW_RESULTS)/6_final.v WORK=$(FIGURES) \
	    $(STA_SESSION) scripts/check_models.tcl > $(FIGURES)/check_models_$$corner.log 2>&1 || status=1; \
	  grep '^models:' $(FIGURES)/check_models_$$corner.log; \
	done; \
	cat $(foreach corner,$(CORNER_NAMES),$(FIGURES)/model_check_$(corner).txt) > $(FIGURES)/model_check.txt; \
	echo "models: table of every corner in $(FIGURES)/model_check.txt"; \
	exit $$status

# Run the model check on damaged copies
# The copy of the typical model loses every arc of phy_tx_flit[0] and has
# the setup of ring_ej_msg[0] shifted by 10 ps, and the copy of the
# functional constraints names a reference register that does not exist.
# Each must fail, for the faults that were put in.
check-models-bad: $(FIGURES)/typical.txt $(HANDOFF)/sombor_lls_typical.lib $(HANDOFF)/sombor_lls_func.sdc $(HANDOFF)/sombor_lls_sim.v
	@mkdir -p $(FIGURES)/bad
	@echo "models: damaging a copy of the typical model, which must fail"
	@tclsh tests/models/damage_model.tcl $(HANDOFF)/sombor_lls_typical.lib $(FIGURES)/bad/sombor_lls_typical.lib
	@CORNER=typical MODEL=$(FIGURES)/bad/sombor_lls_typical.lib FIGURES=$(FIGURES)/typical.txt \
	  NETLIST=$(FLOW_RESULTS)/6_final.v WORK=$(FIGURES)/bad \
	  $(STA_SESSION) scripts/check_models.tcl > $(FIGURES)/bad/check_models.log 2>&1; status=$$?; \
	grep -E '^models: (FAIL|PASS)' $(FIGURES)/bad/check_models.log; \
	if [ $$status -eq 0 ]; then echo "models: the damaged model passed"; exit 1; fi; \
	grep -q '^models: FAIL phy_tx_flit\[0\] has no setup arc' $(FIGURES)/bad/check_models.log || \
	  { echo "models: the dropped arc was not found"; exit 1; }; \
	grep -q '^models: ring .*ring_ej_msg\[0\] .* setup .* FAIL' $(FIGURES)/bad/check_models.log || \
	  { echo "models: the shifted setup was not found"; exit 1; }
	@echo "models: damaging a copy of the functional constraints, which must fail"
	@sed 's/-reference_pin \[get_pins {/-reference_pin [get_pins {missing_/' $(HANDOFF)/sombor_lls_func.sdc \
	  > $(FIGURES)/bad/sombor_lls_func.sdc
	@CONSTRAINTS=$(FIGURES)/bad/sombor_lls_func.sdc NETLIST=$(HANDOFF)/sombor_lls_sim.v WORK=$(FIGURES)/bad \
	  $(STA_SESSION) scripts/read_constraints.tcl > $(FIGURES)/bad/read_constraints.log 2>&1; status=$$?; \
	grep -E '^constraints: FAIL' $(FIGURES)/bad/read_constraints.log; \
	if [ $$status -eq 0 ] || ! grep -q '^constraints: FAIL' $(FIGURES)/bad/read_constraints.log; then \
	  echo "models: the damaged constraints were read without a failure"; exit 1; fi; \
	grep -q "pin 'missing_" $(FIGURES)/bad/read_constraints.log || \
	  { echo "models: the missing reference register was not reported"; exit 1; }
	@echo "models: every damaged copy failed as expected"

# Spare cell table
# One row for each cluster of the routed layout (flow/spare_cells.tcl).
.PHONY: spare-table
spare-table: $(FINAL_ODB)
	LAYOUT=$(FINAL_ODB) TABLE=doc/spare_cells_table.rst $(LAYOUT_INFO) $(LAYOUT_SESSION) scripts/spare_table.tcl

# Pin map against release 1.3
# The pin map page of release 1.3 and the one of this layout, compared line
# by line. Only the page's head, which names the run and commit, may differ.
PIN_MAP_RELEASE ?= b6d19a5
.PHONY: pin-map-diff
pin-map-diff: pin-map
	@mkdir -p $(FLOW_WORK)
	git show $(PIN_MAP_RELEASE):doc/pin_map.rst > $(FLOW_WORK)/pin_map_release_1_3.rst
	@{ echo "# Generated by make pin-map-diff: doc/pin_map.rst of release 1.3 (commit $(PIN_MAP_RELEASE))"; \
	   echo "# against the one of run $(LAYOUT_RUN). Do not edit."; \
	   diff -u --label release_1_3/doc/pin_map.rst --label $(LAYOUT_RUN)/doc/pin_map.rst \
	     $(FLOW_WORK)/pin_map_release_1_3.rst doc/pin_map.rst; test $$? -le 1; } > runs/pin_map_diff.txt
	@echo "pin map: $$(grep -c '^[-+][^-+]' runs/pin_map_diff.txt) lines differ from release 1.3 (runs/pin_map_diff.txt)"

# Hold buffer trace
# The hold buffers of the routed layout, by the stage that inserted them and
# the endpoints whose hold paths they lie on, in both modes at the fast
# corner (scripts/hold_trace.tcl); the summary goes to the run record.
HOLD_TRACE = $(FLOW_WORK)/hold_trace/$(FLOW_VARIANT)
.PHONY: hold-trace
hold-trace: $(FINAL_ODB) $(ROUTED_SPEF)
	@mkdir -p $(HOLD_TRACE)
	@for stage in 4_cts 5_1_grt 5_2_route; do \
	  LAYOUT=$(FLOW_RESULTS)/$$stage.odb OUTPUT=$(HOLD_TRACE)/$$stage.names $(LAYOUT_SESSION) scripts/hold_names.tcl \
	    > $(HOLD_TRACE)/names_$$stage.log 2>&1 || { echo "trace: $$stage failed"; exit 1; }; \
	  grep '^hold names:' $(HOLD_TRACE)/names_$$stage.log; \
	done
	@pids=""; for mode in func shift; do \
	  LAYOUT=$(FINAL_ODB) SPEF=$(ROUTED_SPEF) MODE=$$mode CORNERS=fast NAMES=$(HOLD_TRACE) TRACE=$(HOLD_TRACE)/$$mode.tsv \
	    $(LAYOUT_SESSION) scripts/hold_trace.tcl > $(HOLD_TRACE)/trace_$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -h '^trace:' $(HOLD_TRACE)/trace_func.log $(HOLD_TRACE)/trace_shift.log; test $$failed -eq 0
	python3 scripts/hold_trace_summary.py $(HOLD_TRACE)/func.tsv $(HOLD_TRACE)/shift.tsv > $(HOLD_TRACE)/summary.rst
	@tail -n 3 $(HOLD_TRACE)/summary.rst

# Standard-cell leakage at the slow corner
# By kind and threshold voltage, into a folder of the flow variant.
LEAKAGE_WORK = $(FLOW_WORK)/leakage/$(FLOW_VARIANT)
.PHONY: leakage
leakage: $(FLOW_RESULTS)/6_final.def
	@mkdir -p $(LEAKAGE_WORK)
	@LAYOUT=$< CORNERS=slow REPORT=$(LEAKAGE_WORK)/slow.rpt $(OPEN_SESSION) scripts/leakage.tcl \
	  > $(LEAKAGE_WORK)/leakage.log 2>&1; status=$$?; grep '^leakage:' $(LEAKAGE_WORK)/leakage.log; exit $$status

# Layout timing against the sign-off's, by endpoint
# Each mode at the slow corner in the layout's own timing, against the
# endpoint slacks of a whole sign-off run of each grade. The guard band of
# the leakage recovery (specification) is taken from these figures.
SIGNOFF_1410 ?= $(OUT)/full
SIGNOFF_1500 ?= $(OUT)/full_1500
GAP_WORK = $(FLOW_WORK)/timing_gap/$(FLOW_VARIANT)
GAP_RUNS = 1500:func:$(SIGNOFF_1500) 1500:shift:$(SIGNOFF_1500) 1410:func:$(SIGNOFF_1410)
.PHONY: timing-gap timing-gap-bad
timing-gap: $(FINAL_ODB) $(ROUTED_SPEF)
	@mkdir -p $(GAP_WORK)
	@pids=""; for run in $(GAP_RUNS); do \
	  grade=$${run%%:*}; rest=$${run#*:}; mode=$${rest%%:*}; folder=$${rest#*:}; \
	  LAYOUT=$(FINAL_ODB) SPEF=$(ROUTED_SPEF) GRADE=$$grade MODE=$$mode CORNERS=slow \
	    SIGNOFF_TABLE=$$folder/timing/$$mode/SS/sta.tsv OUTPUT=$(GAP_WORK)/$${mode}_$$grade.tsv \
	    $(LAYOUT_SESSION) scripts/timing_gap.tcl > $(GAP_WORK)/$${mode}_$$grade.log 2>&1 & pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -h '^gap:' $(GAP_WORK)/func_1500.log $(GAP_WORK)/shift_1500.log $(GAP_WORK)/func_1410.log; test $$failed -eq 0
	@python3 scripts/timing_gap.py $(GAP_WORK)/func_1500.tsv $(GAP_WORK)/shift_1500.tsv $(GAP_WORK)/func_1410.tsv

# The bad case: an endpoint that the layout lacks must fail
timing-gap-bad: $(FINAL_ODB) $(ROUTED_SPEF)
	@mkdir -p $(GAP_WORK)
	@LAYOUT=$(FINAL_ODB) SPEF=$(ROUTED_SPEF) MODE=func CORNERS=slow SIGNOFF_TABLE=tests/cases/timing_gap_bad.tsv \
	  OUTPUT=$(GAP_WORK)/bad.tsv $(LAYOUT_SESSION) scripts/timing_gap.tcl > $(GAP_WORK)/bad.log 2>&1; status=$$?; \
	grep '^gap:' $(GAP_WORK)/bad.log; \
	if [ $$status -eq 0 ]; then echo "gap: the bad case passed"; exit 1; fi; echo "gap: the bad case failed as expected"
