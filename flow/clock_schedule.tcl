# Clock schedule after the tree

set schedule_root [file normalize [file join [file dirname [info script]] ..]]
source $schedule_root/scripts/schedule_table.tcl
set schedule_table $schedule_root/doc/clock_schedule.rst
if {[info exists ::env(CLOCK_SCHEDULE)]} { set schedule_table $::env(CLOCK_SCHEDULE) }
set schedule_groups [read_clock_schedule $schedule_table]
set delay_cell BUFx4_ASAP7_75t_SL
# A leaf net is moved only when its pins miss the target by more than this.
# Moving a net up the tree loads the upper nets and delays the unscheduled
# registers below them: routed runs that moved memory nets by 30 to 60 ps
# took the skew of the ring clock from 51 ps to 89 to 127 ps.
set tolerance 20.0
set block [ord::get_db_block]

# Arrival of a rising edge at the slow corner, midway between early and late
proc slow_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        utl::error FLW 40 "no rising $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc mean_arrival {pins clock} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [slow_arrival $pin $clock]}] }
    expr {$sum / [llength $pins]}
}

# Time the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect the scheduled pins
set scheduled {}
foreach group $schedule_groups {
    foreach pin [schedule_pins [dict get $group members] [dict get $group clock]] {
        dict set scheduled [get_full_name $pin] 1
    }
}

# Measure each clock's mean at the unscheduled registers
set clock_mean {}
foreach clock [lsort -unique [lmap group $schedule_groups {dict get $group clock}]] {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[get_property [$pin instance] is_macro]} continue
        if {[dict exists $scheduled [get_full_name $pin]]} continue
        lappend pins $pin
    }
    dict set clock_mean $clock [mean_arrival $pins $clock]
    puts [format "schedule: %s mean arrival %.1f ps at %d unscheduled registers" $clock [dict get $clock_mean $clock] [llength $pins]]
}

# Single signal input of a clock buffer or inverter
proc signal_input {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    expr {[llength $found] == 1 ? [lindex $found 0] : ""}
}

# Hang a group's pins higher in the tree
# The pins of one leaf net get a copy of its driver, fed from the highest
# net at which the copy still arrives no earlier than the target, and
# delay buffers below it then make up the rest.
proc hang_earlier {net_pins clock target name} {
    set block [ord::get_db_block]
    set first [lindex $net_pins 0]
    set net [[$block findITerm [get_full_name $first]] getNet]
    set driver [$net getFirstOutput]
    set leaf [$driver getInst]
    set leaf_input [signal_input $leaf]
    set below [expr {[mean_arrival $net_pins $clock] - [slow_arrival [get_pins [$leaf getName]/[[$leaf_input getMTerm] getName]] $clock]}]
    set tap [$leaf_input getNet]
    while {1} {
        set upper [$tap getFirstOutput]
        if {$upper eq "NULL" || $upper eq ""} break
        set upper_inst [$upper getInst]
        set input [signal_input $upper_inst]
        if {$input eq ""} break
        set at [slow_arrival [get_pins [$upper_inst getName]/[[$input getMTerm] getName]] $clock]
        if {$at + $below < $target} break
        set tap [$input getNet]
    }
    set copy [odb::dbInst_create $block [$leaf getMaster] $name]
    lassign [$leaf getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm [[$leaf_input getMTerm] getName]] connect $tap
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    [$copy findITerm [[$driver getMTerm] getName]] connect $output_net
    foreach pin $net_pins {
        set iterm [$block findITerm [get_full_name $pin]]
        $iterm disconnect
        $iterm connect $output_net
    }
    return $copy
}

# Place a delay buffer ahead of some clock pins
proc delay_pins {pins cell name} {
    set block [ord::get_db_block]
    set x 0
    set y 0
    foreach pin $pins {
        set box [[$block findITerm [get_full_name $pin]] getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
    }
    set location [list [ord::dbu_to_microns [expr {$x / [llength $pins]}]] [ord::dbu_to_microns [expr {$y / [llength $pins]}]]]
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
}

# Apply the offsets
# Each leaf net of a group is moved on its own, and a net's pins are
# delayed one buffer at a time until they reach the target less half a
# buffer. Inserted cells are kept from later repair by dont_touch.
foreach group $schedule_groups {
    set name [dict get $group group]
    set clock [dict get $group clock]
    set target [expr {[dict get $clock_mean $clock] + [dict get $group offset]}]
    set nets {}
    foreach pin [schedule_pins [dict get $group members] $clock] {
        dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set index 0
    dict for {net net_pins} $nets {
        if {[mean_arrival $net_pins $clock] > $target + $tolerance} {
            hang_earlier $net_pins $clock $target clksched_${name}_tap_$index
            estimate_parasitics -placement
        }
        for {set step 0} {$step < 30} {incr step} {
            set arrival [mean_arrival $net_pins $clock]
            if {$arrival >= $target - $tolerance} break
            delay_pins $net_pins $delay_cell clksched_${name}_${index}_$step
            estimate_parasitics -placement
        }
        incr index
    }
    set achieved [expr {[mean_arrival [schedule_pins [dict get $group members] $clock] $clock] - [dict get $clock_mean $clock]}]
    puts [format "schedule: %-14s %-10s planned %6.1f ps, placed %6.1f ps on %d nets" \
        $name $clock [dict get $group offset] $achieved [dict size $nets]]
}
set inserted 0
foreach inst [$block getInsts] {
    if {![string match clksched_* [$inst getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
    incr inserted
}
detailed_placement
puts "schedule: $inserted clock cells inserted"
