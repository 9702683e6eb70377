# Register clock arrivals

source [file join [file dirname [info script]] schedule_table.tcl]

# Arrival of the rising edge, midway between early and late
proc pin_latency {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Latency of every unscheduled register of a clock
# Memories and the scheduled groups' pins are left out. The memories are
# found by their abstracts, since the timer does not mark them as macros. A clock gate whose
# test enable is held at 1 (scan_en in shift mode) passes no rising edge in
# this timer, so its registers have no arrival: they are counted in
# ::unreached and named by the caller, not measured.
proc unscheduled_latencies {clock scheduled} {
    set found {}
    set ::unreached 0
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set name [get_full_name $pin]
        if {[dict exists $scheduled $name]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]
            || abs($early) > 1e6 || abs($late) > 1e6} {
            incr ::unreached
            continue
        }
        dict set found $name [pin_latency $pin]
    }
    return $found
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

# Read the schedule and collect its pins
set table [expr {[info exists ::env(SCHEDULE)] ? $::env(SCHEDULE) : "$root/doc/clock_schedule.rst"}]
set groups [read_clock_schedule $table]
set scheduled {}
foreach group $groups {
    foreach pin [schedule_pins [dict get $group members] [dict get $group clock]] {
        dict set scheduled [get_full_name $pin] 1
    }
}
