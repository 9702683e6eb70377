# Repair after the clock tree

# Drive each memory clock pin from its own leaf buffer
# A memory clock pin loads as much as 25 registers, so it gets a copy of the
# leaf buffer of the nearest register that shared its clock net before the
# tree, fed from the same net. The memory then takes the latency of the
# registers around it.
set block [ord::get_db_block]
set joined 0
foreach entry $::memory_clocks {
    lassign $entry iterm net_name flops
    set x [[$iterm getBBox] xCenter]
    set y [[$iterm getBBox] yCenter]
    set nearest ""
    set distance 0
    foreach flop $flops {
        lassign [$flop getLocation] flop_x flop_y
        set length [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$nearest eq "" || $length < $distance} {
            set nearest $flop
            set distance $length
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 30 "no register shares the clock net $net_name of [[$iterm getInst] getName]"
    }
    set leaf [[[$nearest findITerm CLK] getNet] getFirstOutput]
    set leaf_inst [$leaf getInst]
    set input_net [[$leaf_inst findITerm A] getNet]
    set name "clkbuf_memory_$joined"
    set buffer [odb::dbInst_create $block [$leaf_inst getMaster] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block "clknet_memory_$joined"]
    $output_net setSigType CLOCK
    [$buffer findITerm Y] connect $output_net
    $iterm connect $output_net
    incr joined
}
global_connect
detailed_placement
puts "cts: $joined memory clock pins given their own leaf buffer"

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
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
