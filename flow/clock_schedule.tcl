# Clock schedule after the tree

set schedule_root [file normalize [file join [file dirname [info script]] ..]]
source $schedule_root/scripts/schedule_table.tcl
set schedule_table $schedule_root/doc/clock_schedule.rst
if {[info exists ::env(CLOCK_SCHEDULE)]} { set schedule_table $::env(CLOCK_SCHEDULE) }
set schedule_groups [read_clock_schedule $schedule_table]
set ::delay_cell BUFx4_ASAP7_75t_$::env(CLOCK_BUF_VT)
set ::branch_cell BUFx24_ASAP7_75t_$::env(CLOCK_BUF_VT)
set ::branch_heads {}
set ::memory_leaf_cell BUFx8_ASAP7_75t_$::env(CLOCK_BUF_VT)
# Repeaters on a memory branch stand at most this far apart (um).
set ::branch_step 90.0
# A register group's leaf net is moved only when its pins miss the target by
# more than this. Moving a net up the tree loads the upper nets and delays
# the unscheduled registers below them: routed runs that moved memory nets
# that way took the skew of the ring clock from 51 ps to 89 to 127 ps.
set ::tolerance 20.0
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

# Mean arrival of each clock at its unscheduled registers
proc clock_means {groups scheduled} {
    set means {}
    foreach clock [lsort -unique [lmap group $groups {dict get $group clock}]] {
        set pins {}
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            if {[get_property [$pin instance] is_macro]} continue
            if {[dict exists $scheduled [get_full_name $pin]]} continue
            lappend pins $pin
        }
        dict set means $clock [mean_arrival $pins $clock]
        puts [format "schedule: %s mean arrival %.1f ps at %d unscheduled registers" $clock [dict get $means $clock] [llength $pins]]
    }
    return $means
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

# Place a buffer and drive a new net from it
proc place_buffer {cell name x y input_net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    [$inst findITerm Y] connect $output_net
    return $output_net
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
}

# Build a memory group's own clock branch
# The branch starts beside the tree's root buffer on the clock's root net,
# so no register net of the tree gains a load. Repeaters run to the group's
# centre, where one driver for each row of memories feeds one leaf buffer
# at each memory. Taps lower on the trunk were tried and arrived later.
proc build_memory_branch {name root_net iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [iterm_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $iterms]}]
    set centre_y [expr {$sum_y / [llength $iterms]}]
    set tap ""
    foreach sink [$root_net getITerms] {
        if {[$sink isInputSignal]} { set tap $sink; break }
    }
    if {$tap eq ""} { utl::error FLW 41 "root net [$root_net getName] of $name has no sink" }
    lassign [iterm_location $tap] start_x start_y

    # Share one head buffer on each root net
    # Every buffer input on the root net slows the root driver, and with it
    # the whole register tree.
    set tap_name [[$tap getInst] getName]
    if {![dict exists $::branch_heads $tap_name]} {
        set head_name clksched_head_[dict size $::branch_heads]
        dict set ::branch_heads $tap_name [place_buffer $::branch_cell $head_name $start_x $start_y [$tap getNet]]
    }
    set net [dict get $::branch_heads $tap_name]
    puts [format "schedule: %-14s tapped beside %s" $name $tap_name]

    # Run repeaters along x, then along y
    set run_x [expr {$centre_x - $start_x}]
    set run_y [expr {$centre_y - $start_y}]
    set length [expr {abs($run_x) + abs($run_y)}]
    set repeaters [expr {int(ceil($length / $::branch_step)) - 1}]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set along [expr {$length * $index / ($repeaters + 1)}]
        if {$along <= abs($run_x)} {
            set x [expr {$start_x + ($run_x < 0 ? -$along : $along)}]
            set y $start_y
        } else {
            set x $centre_x
            set y [expr {$start_y + ($run_y < 0 ? -1 : 1) * ($along - abs($run_x))}]
        }
        set net [place_buffer $::branch_cell clksched_${name}_repeater_$index $x $y $net]
    }

    # Give each row of memories a driver and each memory a leaf buffer
    set rows {}
    foreach iterm $iterms {
        lassign [iterm_location $iterm] x y
        dict lappend rows [expr {round($y / 20.0)}] $iterm
    }
    set leaf 0
    set row_index 0
    dict for {row row_iterms} $rows {
        set row_x 0.0
        set row_y 0.0
        foreach iterm $row_iterms {
            lassign [iterm_location $iterm] x y
            set row_x [expr {$row_x + $x / [llength $row_iterms]}]
            set row_y [expr {$row_y + $y / [llength $row_iterms]}]
        }
        set row_net [place_buffer $::branch_cell clksched_${name}_driver_$row_index $row_x $row_y $net]
        set by_memory {}
        foreach iterm $row_iterms { dict lappend by_memory [[$iterm getInst] getName] $iterm }
        dict for {memory pins} $by_memory {
            lassign [iterm_location [lindex $pins 0]] x y
            set leaf_net [place_buffer $::memory_leaf_cell clksched_${name}_leaf_$leaf $x $y $row_net]
            foreach iterm $pins { $iterm connect $leaf_net }
            incr leaf
        }
        incr row_index
    }
    puts [format "schedule: %-14s branch of %d repeaters over %.0f um to %d memories in %d rows" \
        $name $repeaters $length $leaf $row_index]
}

# Delay a branch ahead of its row drivers until it reaches its target
proc pad_branch {name pins clock target} {
    set block [ord::get_db_block]
    set drivers {}
    foreach inst [$block getInsts] {
        if {[string match clksched_${name}_driver_* [$inst getName]]} { lappend drivers $inst }
    }
    set first [lindex $drivers 0]
    lassign [$first getLocation] x y
    for {set step 0} {$step < 30} {incr step} {
        set arrival [mean_arrival $pins $clock]
        if {$arrival >= $target - $::tolerance / 2.0} break
        set upstream [[$first findITerm A] getNet]
        foreach driver $drivers { [$driver findITerm A] disconnect }
        set padded [place_buffer $::delay_cell clksched_${name}_pad_$step \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $upstream]
        foreach driver $drivers { [$driver findITerm A] connect $padded }
        estimate_parasitics -placement
    }
}

# Build the memory branches
# Every branch is built before the means are measured, since the shared head
# buffers load the root nets of the register trees too.
set claimed {}
set branches {}
foreach group $schedule_groups {
    set name [dict get $group group]
    set clock [dict get $group clock]
    set iterms {}
    set root ""
    foreach entry $::memory_clocks {
        lassign $entry iterm net_name clocks
        if {$clock ni $clocks} continue
        set inst_name [[$iterm getInst] getName]
        foreach pattern [dict get $group members] {
            if {[string match $pattern $inst_name]} {
                lappend iterms $iterm
                lappend claimed $iterm
                set root $net_name
                break
            }
        }
    }
    if {![llength $iterms]} continue
    build_memory_branch $name [$block findNet $root] $iterms
    dict set branches $name 1
}
estimate_parasitics -placement

set clock_mean [clock_means $schedule_groups $scheduled]

# Apply the offsets
# A memory branch is delayed at its driver until it reaches its target. A
# register group's leaf nets are moved one at a time, and a net's pins are
# delayed one buffer at a time until they reach the target less half a
# buffer. Inserted cells are kept from later repair by dont_touch.
foreach group $schedule_groups {
    set name [dict get $group group]
    set clock [dict get $group clock]
    set target [expr {[dict get $clock_mean $clock] + [dict get $group offset]}]
    if {[dict exists $branches $name]} {
        set pins [schedule_pins [dict get $group members] $clock]
        pad_branch $name $pins $clock $target
        set achieved [expr {[mean_arrival $pins $clock] - [dict get $clock_mean $clock]}]
        puts [format "schedule: %-14s %-10s planned %6.1f ps, placed %6.1f ps on its own branch" \
            $name $clock [dict get $group offset] $achieved]
        continue
    }

    set nets {}
    foreach pin [schedule_pins [dict get $group members] $clock] {
        dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set index 0
    dict for {net net_pins} $nets {
        if {[mean_arrival $net_pins $clock] > $target + $::tolerance} {
            hang_earlier $net_pins $clock $target clksched_${name}_tap_$index
            estimate_parasitics -placement
        }
        for {set step 0} {$step < 30} {incr step} {
            set arrival [mean_arrival $net_pins $clock]
            if {$arrival >= $target - $::tolerance} break
            delay_pins $net_pins $::delay_cell clksched_${name}_${index}_$step
            estimate_parasitics -placement
        }
        incr index
    }
    set achieved [expr {[mean_arrival [schedule_pins [dict get $group members] $clock] $clock] - [dict get $clock_mean $clock]}]
    puts [format "schedule: %-14s %-10s planned %6.1f ps, placed %6.1f ps on %d nets" \
        $name $clock [dict get $group offset] $achieved [dict size $nets]]
}
foreach entry $::memory_clocks {
    set iterm [lindex $entry 0]
    if {$iterm ni $claimed} {
        utl::error FLW 42 "memory clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] belongs to no schedule group"
    }
}
global_connect
set inserted 0
foreach inst [$block getInsts] {
    if {![string match clksched_* [$inst getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
    incr inserted
}
detailed_placement
puts "schedule: $inserted clock cells inserted"
