# Repair after the clock tree

# Swap the leaf buffers to their own threshold voltage
# The leaf buffers are three quarters of the tree and, in SLVT, most of its
# leakage at the slow corner. A tree wholly of LVT buffers took clk_ring's
# insertion to 389.7 ps (run R19c) against 380 ps, so the levels above the
# leaves keep CLOCK_BUF_VT. The swap comes before the schedule, which pads
# each group to its plan from the arrivals of the finished tree.
set leaf_vt $::env(CLOCK_LEAF_VT)
set leaf_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$leaf_vt" leaf_master
    if {$leaf_master eq $master} continue
    $inst swapMaster [[ord::get_db] findMaster $leaf_master]
    incr leaf_count
}
puts "clock tree: $leaf_count leaf buffers swapped to ${leaf_vt}VT"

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
