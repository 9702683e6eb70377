# Protocol-error count ECO
#
# These targets build R21, the ECO of release 1.6 on R20's final database,
# and run at commit 01e9131, whose Makefile includes this file and
# tools/eco.mk. The RTL and bench now carry the fix themselves, so the build
# includes neither.
#
# The released RTL and the bench stay as they are. The ECO's RTL and bench
# are copies with the patches of this folder applied.

ECO_WORK ?= build/eco
ECO_RTL = $(ECO_WORK)/rtl
ECO_TB = $(ECO_WORK)/tb

.PHONY: eco-rtl eco-tb eco-config

eco-rtl: $(ECO_RTL)/patched
eco-tb: $(ECO_TB)/patched

# Copy the RTL and apply the fix
$(ECO_RTL)/patched: $(wildcard rtl/*.sv rtl/models/*.sv) eco/rtl.patch
	@rm -rf $(ECO_RTL)
	@mkdir -p $(ECO_RTL)
	@cp -r rtl/. $(ECO_RTL)/
	patch -p1 -s -d $(ECO_RTL) < eco/rtl.patch
	@touch $@

# Copy the bench and add the error count run
$(ECO_TB)/patched: $(wildcard tb/*.sv) eco/tb.patch
	@rm -rf $(ECO_TB)
	@mkdir -p $(ECO_TB)
	@cp -r tb/. $(ECO_TB)/
	patch -p1 -s -d $(ECO_TB) < eco/tb.patch
	@touch $@

# Blocks of the patched logic, and the delay budgets of the mapped ones (ps)
ECO_BLOCKS = eco_eject_update eco_packer_update eco_edge_groups eco_far_sum eco_drive2 eco_drive4 eco_new_sum eco_low eco_high eco_shown eco_count_copy
ECO_BUDGET_eco_edge_groups = 200
ECO_BUDGET_eco_new_sum = 200
ECO_BUDGET_eco_low = 200
ECO_BUDGET_eco_high = 150
ECO_BUDGET_eco_shown = 200

# Design descriptions of the patched sources at both grades
ECO_DESIGN = $(ECO_WORK)/design.json
ECO_DESIGN_1500 = $(ECO_WORK)/design_1500.json

$(ECO_DESIGN): design.json scripts/eco_design.py
	@mkdir -p $(@D)
	python3 scripts/eco_design.py design.json $(ECO_RTL) $(ECO_TB) $@

$(ECO_DESIGN_1500): $(ECO_DESIGN) scripts/grade_design.py
	python3 scripts/grade_design.py $(ECO_DESIGN) 0.666 constraints/sombor_lls_1500_func.sdc $@

# Sign-off configurations of the ECO, written from the released ones
eco-config: scripts/eco_config.py signoff/sombor_lls.toml signoff/sombor_lls_1500.toml
	python3 scripts/eco_config.py signoff/sombor_lls.toml signoff/sombor_lls_eco1.limits.toml $(ECO_DESIGN) signoff/sombor_lls_eco1.toml
	python3 scripts/eco_config.py signoff/sombor_lls_1500.toml signoff/sombor_lls_eco1_1500.limits.toml $(ECO_DESIGN_1500) signoff/sombor_lls_eco1_1500.toml

# Sign-off configurations of the ECO
CONFIG_ECO = signoff/sombor_lls_eco1.toml
CONFIG_ECO_1500 = signoff/sombor_lls_eco1_1500.toml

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

