# Leakage recovery

# Read the required slacks
# Cells of the routed layout take a threshold voltage of lower leakage
# (SLVT to LVT, then LVT to RVT) where every path through them keeps these
# setup slacks at the slow corner (specification, Leakage recovery). The
# kit's three flavours of a cell share footprint and pin shapes, so no cell
# moves and no wire changes. The 1.41 GHz grade's slack is imposed by adding
# its excess to the ring clock's setup uncertainty in that mode, so that one
# threshold judges every scene.
set root [file normalize [file join [file dirname [info script]] ..]]
set required $::env(LEAKAGE_SLACK_1500)
set required_1410 $::env(LEAKAGE_SLACK_1410)
set swap_flops [expr {[info exists ::env(LEAKAGE_SWAP_FLOPS)] ? $::env(LEAKAGE_SWAP_FLOPS) : 1}]
puts "leakage: required slack $required ps at 1.5 GHz, $required_1410 ps at 1.41 GHz, flops [expr {$swap_flops ? {swapped} : {kept}}]"

# Define the scenes of the sign-off's modes
# The functional mode of the 1.5 GHz grade takes the place of the flow's
# constraints, with the flow's two corners. Every scene must exist before the
# parasitics are read, or it is timed without wires.
set_mode func
set_mode shift
define_scene slow_shift -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene fast_shift -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func_1410
define_scene slow_1410 -mode func_1410 -liberty $::env(SLOW_LIB_FILES)

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_route.spef
write_spef $spef
read_spef $spef

# Read each mode's constraints
# The port delays are placed at the mean clock arrival of the mode's own
# scenes, so the parasitics come first.
set ::clock_tree_built 1
set here [pwd]
cd $root
foreach {mode sdc} {
    func constraints/sombor_lls_1500_func.sdc
    shift constraints/sombor_lls_1500_shift.sdc
    func_1410 constraints/sombor_lls_func.sdc
} {
    set_mode $mode
    source $sdc
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup [expr {$ring_setup_uncertainty + $required_1410 - $required}] [get_clocks clk_ring]
cd $here
set_mode func

# Report the scenes
proc scene_report {label} {
    foreach scene {slow slow_shift slow_1410} {
        puts [format "leakage: %s %s setup %.1f ps" $label $scene [expr {[sta::worst_slack_scene [sta::find_scene $scene] max] * 1e12}]]
    }
    foreach scene {fast fast_shift} {
        puts [format "leakage: %s %s hold %.1f ps" $label $scene [expr {[sta::worst_slack_scene [sta::find_scene $scene] min] * 1e12}]]
    }
}
scene_report start

# Find the cells that may change
# Clock-network cells (tree buffers and inverters, clock gates, clock muxes,
# the schedule's delay cells) are those with an output in a clock network of
# either mode. Spare cells keep the spare plan's RVT. Fill, decap and tap
# cells have no timing views and stay as the flow placed them.
proc vt_of {name} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} { return $vt }
    return ""
}
set timed_masters [dict create]
set timed_cells {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![dict exists $timed_masters $master]} {
        dict set timed_masters $master [expr {[llength [get_lib_cells -quiet */$master]] > 0}]
    }
    if {[dict get $timed_masters $master] && ![get_property $cell is_macro]} { lappend timed_cells $cell }
}
set clock_cells [dict create]
foreach mode {func shift} {
    set_mode $mode
    foreach cell $timed_cells {
        if {[get_property $cell is_clock_gate]} { dict set clock_cells [get_full_name $cell] 1; continue }
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            if {[llength [get_property $pin clocks]]} { dict set clock_cells [get_full_name $cell] 1 }
        }
    }
}
set_mode func
set candidates {}
set kept_flops 0
foreach cell $timed_cells {
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {[string match spare_* $name] || [dict exists $clock_cells $name]} continue
    if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
    if {[get_property $cell is_sequential] && !$swap_flops} { incr kept_flops; continue }
    set vt [vt_of $master]
    if {$vt eq "SL" || $vt eq "L"} { lappend candidates $cell }
}
puts "leakage: [llength $candidates] SLVT and LVT cells may change, [dict size $clock_cells] clock-network cells and $kept_flops flops kept"

# Worst setup slack through a cell, over every scene
# Swaps only take slack away, so the last figure of a cell bounds its slack
# from above and spares a query of a cell that is short already.
set last_slack [dict create]
proc cell_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    dict set ::last_slack [get_full_name $cell] $worst
    return $worst
}

# Worst hold slack at a cell's pins, over every scene
proc cell_hold {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc swap_vt {cell vt} {
    set inst [sta::sta_to_db_inst $cell]
    set name [[$inst getMaster] getName]
    regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem
    set master [[ord::get_db] findMaster $stem$vt]
    if {$master eq "NULL"} { return 0 }
    $inst swapMaster $master
    return 1
}

# Pins past a slew, capacitance or fanout limit at a slow scene
proc limit_violators {} {
    set report [file join $::env(RESULTS_DIR) leakage_limits.rpt]
    set pins {}
    foreach scene {slow slow_shift slow_1410} {
        report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene -no_line_splits > $report
        set file [open $report]
        foreach line [split [read $file] "\n"] {
            if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} { lappend pins $name }
        }
        close $file
    }
    file delete $report
    return [lsort -unique $pins]
}
set limits_start [limit_violators]
puts "leakage: [llength $limits_start] pins past a slew, capacitance or fanout limit at the start"

# Take back the swaps that broke a limit
# A swap is taken back at the driver of each pin that meets its limit at the
# start of the stage and misses it now. The flow sources this script inside
# a procedure, so the stage's variables are reached in the caller's frame.
proc mend_limits {} {
    upvar 1 swapped swapped original original limits_start limits_start rejected rejected
    for {set pass 0} {$pass < 8} {incr pass} {
        set broken {}
        foreach name [limit_violators] {
            if {[lsearch -exact -sorted $limits_start $name] < 0} { lappend broken $name }
        }
        if {![llength $broken]} { return }
        set taken_back 0
        foreach name $broken {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} { set pin [get_ports -quiet $name] }
            foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
                set cell [get_cells -of_objects $driver]
                set key [get_full_name $cell]
                if {![dict exists $swapped $key]} continue
                swap_vt $cell [dict get $original $key]
                dict unset swapped $key
                dict set rejected $key 1
                incr taken_back
            }
        }
        puts "leakage: [llength $broken] pins past a limit, $taken_back swaps taken back"
        if {!$taken_back} { error "leakage: limits broken at pins whose drivers were not swapped: [lrange $broken 0 4]" }
    }
    error "leakage: the limits did not settle"
}

# Swap in rounds of falling slack
# Each round swaps the cells with at least this much beyond the required
# slack, then takes back every cell of the round that the round's own swaps
# left short, until none is. A flop's own hold time grows with its threshold
# voltage, so a cell whose hold slack falls below the start's, or below
# 10 ps where it had more, is taken back too.
set hold_keep 10.0
set hold_start [dict create]
set next [dict create SL L L R]
set swapped [dict create]
set original [dict create]
foreach step {SL L} {
    set rejected [dict create]
    set to [dict get $next $step]
    foreach beyond {200 60 30 15 8 4 1 0} {
        set round {}
        foreach cell $candidates {
            set key [get_full_name $cell]
            if {[dict exists $rejected $key]} continue
            if {[vt_of [get_property $cell ref_name]] ne $step} continue
            if {[dict exists $last_slack $key] && [dict get $last_slack $key] < $required + $beyond} continue
            if {[cell_slack $cell] < $required + $beyond} continue
            if {![dict exists $hold_start $key]} { dict set hold_start $key [cell_hold $cell] }
            if {[swap_vt $cell $to]} { lappend round $cell }
        }
        set taken_back 0
        set short {}
        for {set pass 0} {$pass < 8} {incr pass} {
            set short {}
            foreach cell $round {
                set key [get_full_name $cell]
                if {[cell_slack $cell] < $required || [cell_hold $cell] < min([dict get $hold_start $key], $hold_keep)} {
                    lappend short $cell
                }
            }
            if {![llength $short]} break
            foreach cell $short {
                swap_vt $cell $step
                dict set rejected [get_full_name $cell] 1
                incr taken_back
            }
            set kept {}
            foreach cell $round { if {![dict exists $rejected [get_full_name $cell]]} { lappend kept $cell } }
            set round $kept
        }
        if {[llength $short]} { error "leakage: round $step+$beyond did not settle" }
        foreach cell $round {
            set key [get_full_name $cell]
            if {![dict exists $original $key]} { dict set original $key $step }
            dict set swapped $key $to
        }
        puts "leakage: $step to $to, $beyond ps beyond: [llength $round] swapped, $taken_back taken back ([clock format [clock seconds] -format %T])"
    }
    mend_limits
    scene_report "after $step to $to"
}

scene_report end

# Keep the final report's hold-buffer rule
# The final report gives SLVT to a hold buffer whose edge is over 0.29 ns at
# the placement estimate. A hold buffer that this stage slowed past it is
# taken back, so that the rule meets the buffers of the routed hold repair.
estimate_parasitics -placement
set taken_back 0
foreach cell [get_cells -quiet hold*] {
    set key [get_full_name $cell]
    if {![dict exists $swapped $key]} continue
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {max([get_property $output slew_max_rise], [get_property $output slew_max_fall]) <= 290.0} continue
    swap_vt $cell [dict get $original $key]
    dict unset swapped $key
    incr taken_back
}
puts "leakage: $taken_back hold buffers taken back for the final report's rule, [dict size $swapped] cells swapped"

# Count the swaps by unit and threshold voltage
# Synthesis names most gates at the top level, so a gate goes to the unit of
# the first register or memory that its outputs reach, searched breadth
# first.
proc unit_of {cell} {
    if {[regexp {^(u_[^.]+)\.} [get_full_name $cell] -> unit]} { return $unit }
    set front [list $cell]
    set seen [dict create]
    while {[llength $front] && [dict size $seen] < 400} {
        set next {}
        foreach here $front {
            set outputs [get_pins -quiet -of_objects $here -filter "direction == output"]
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $outputs] -filter "direction == input"] {
                set name [get_full_name $load]
                if {[regexp {^(u_[^.]+)\.} $name -> unit]} { return $unit }
                set owner [get_cells -of_objects $load]
                set key [get_full_name $owner]
                if {[dict exists $seen $key]} continue
                dict set seen $key 1
                lappend next $owner
            }
        }
        set front $next
    }
    return top
}
set counts [dict create]
dict for {key vt} $swapped {
    set cell [get_cells $key]
    dict incr counts [list [unit_of $cell] [dict get $original $key] $vt]
}
set report [open $::env(REPORTS_DIR)/6_leakage_swaps.rpt w]
puts $report [format "%-16s %-5s %-5s %8s" unit from to cells]
foreach entry [lsort -index 0 [dict keys $counts]] {
    puts $report [format "%-16s %-5s %-5s %8d" {*}$entry [dict get $counts $entry]]
}
close $report
puts "leakage: [dict size $swapped] cells swapped, by unit in $::env(REPORTS_DIR)/6_leakage_swaps.rpt"

# Write the step's database
# The density fill step copies the routed database when it adds no fill, so
# the stage writes the step's database itself.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
