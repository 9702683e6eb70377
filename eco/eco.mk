# Protocol-error count ECO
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
