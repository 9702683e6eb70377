# Placed slack of the scheduled groups

source [file join [file dirname [info script]] load_layout.tcl]
source $root/scripts/schedule_table.tcl
set table [expr {[info exists ::env(SCHEDULE)] ? $::env(SCHEDULE) : "$root/doc/clock_schedule.rst"}]
set groups [read_clock_schedule $table]
set limit 150.0
set depth 2000

# Map each member to its group
# A memory with two clocks is keyed by instance and clock, so that each
# side finds its own group.
set owner {}
set index 0
foreach group $groups {
    set pins [schedule_pins [dict get $group members] [dict get $group clock]]
    dict set group pins $pins
    lset groups $index $group
    foreach pin $pins {
        dict set owner "[get_full_name [$pin instance]] [dict get $group clock]" $index
    }
    puts [format "schedule: %-14s %-10s %4d clock pins" [dict get $group group] [dict get $group clock] [llength $pins]]
    incr index
}

proc owner_of {pin clock} {
    global owner
    if {[$pin is_top_level_port]} { return -1 }
    set key "[get_full_name [$pin instance]] $clock"
    expr {[dict exists $owner $key] ? [dict get $owner $key] : -1}
}

# Gather the worst setup slack into and out of each group
# Paths between clocks are left out, because their bound ignores clock
# latency. Slack is kept for each group at the far end (-1 for none), so
# that two scheduled groups that talk to each other are solved together.
set slack {}
set index 0
foreach group $groups {
    set clock [dict get $group clock]
    set cells [lsort -unique [lmap pin [dict get $group pins] {$pin instance}]]
    foreach side {in out} {
        if {$side eq "in"} {
            set paths [find_timing_paths -path_delay max -corner slow -to $cells \
                -group_path_count $depth -endpoint_path_count 1 -sort_by_slack]
        } else {
            set paths [find_timing_paths -path_delay max -corner slow -from [dict get $group pins] \
                -group_path_count $depth -endpoint_path_count 1 -sort_by_slack]
        }
        foreach path $paths {
            # Skip paths from or to unclocked ports, whose bound ignores clock latency
            set start_clock [get_property $path startpoint_clock]
            set end_clock [get_property $path endpoint_clock]
            if {$start_clock eq "NULL" || $end_clock eq "NULL"} continue
            if {[get_name $start_clock] ne $clock || [get_name $end_clock] ne $clock} continue
            set far [expr {$side eq "in" ? [get_property $path startpoint] : [get_property $path endpoint]}]
            set other [owner_of $far $clock]
            if {$other == $index} continue
            set value [get_property $path slack]
            set key [list $index $side $other]
            if {![dict exists $slack $key] || $value < [dict get $slack $key]} { dict set slack $key $value }
        }
    }
    incr index
}

# Balance the slack into and out of every group
# A later clock gives its inputs time and takes it from its outputs, so
# the offset is half the difference. The groups are solved in turn until
# the offsets settle, and each is rounded to 5 ps within the limit.
set offsets [lrepeat [llength $groups] 0.0]
proc worst {index side offsets} {
    global slack
    set value ""
    dict for {key time} $slack {
        lassign $key group direction other
        if {$group != $index || $direction ne $side} continue
        set shift [expr {$other < 0 ? 0.0 : [lindex $offsets $other]}]
        set own [lindex $offsets $index]
        set time [expr {$side eq "in" ? $time + $own - $shift : $time - $own + $shift}]
        if {$value eq "" || $time < $value} { set value $time }
    }
    return $value
}
for {set round 0} {$round < 20} {incr round} {
    set changed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        set zero [lreplace $offsets $index $index 0.0]
        set in [worst $index in $zero]
        set out [worst $index out $zero]
        if {$in eq "" || $out eq ""} continue
        set best [expr {5.0 * round(($out - $in) / 10.0)}]
        set best [expr {max(-$limit, min($limit, $best))}]
        if {$best != [lindex $offsets $index]} {
            lset offsets $index $best
            set changed 1
        }
    }
    if {!$changed} break
}

# Report the groups
set zero [lrepeat [llength $groups] 0.0]
puts "schedule: setup slack at the slow corner (ps), before and after the offset"
puts [format "  %-14s %-10s %8s %8s %8s %8s %8s %8s" group clock "in" "out" offset "in" "out" table]
set index 0
foreach group $groups {
    set before_in [worst $index in $zero]
    set before_out [worst $index out $zero]
    set after_in [worst $index in $offsets]
    set after_out [worst $index out $offsets]
    set cells [lmap time [list $before_in $before_out $after_in $after_out] {
        expr {$time eq "" ? "none" : [format %.0f $time]}
    }]
    puts [format "  %-14s %-10s %8s %8s %8.0f %8s %8s %8.0f" [dict get $group group] [dict get $group clock] \
        {*}[lrange $cells 0 1] [lindex $offsets $index] {*}[lrange $cells 2 3] [dict get $group offset]]
    incr index
}
