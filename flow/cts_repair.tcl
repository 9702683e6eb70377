# Repair after the clock tree

# Apply the clock schedule
source [file join [file dirname [info script]] clock_schedule.tcl]

# Time the built tree
# Port delays count from the mean clock arrival once the tree is built.
set ::clock_tree_built 1
source $::env(LLS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Repair setup, then hold with its margin
repair_timing_helper -setup
# Free the kit's hold buffers for hold repair
# LLS_HOLD_ARGS (tools/flow.mk) limits the padding to the ends that miss.
# The platform's pattern for weak cells also bars HB1xp67 to HB4xp67, which
# give more delay for their area than BUFx2. They are barred again after.
set hold_cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing_helper -hold {*}[expr {[info exists ::env(LLS_HOLD_ARGS)] ? $::env(LLS_HOLD_ARGS) : ""}]
set_dont_use $hold_cells
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
