# Protocol-error count ECO
#
# The released RTL and the bench stay as they are. The ECO's RTL and bench
# are copies with the patches of this folder applied.

ECO_WORK ?= build/eco
ECO_RTL = $(ECO_WORK)/rtl
ECO_TB = $(ECO_WORK)/tb

.PHONY: eco-rtl eco-tb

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
