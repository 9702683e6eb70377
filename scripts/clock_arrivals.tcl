# Register clock arrivals

source [file join [file dirname [info script]] schedule_table.tcl]

# Arrival of the rising edge, midway between early and late
proc pin_latency {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Latency of every unscheduled register of a clock
# Macros and the scheduled groups' pins are left out.
proc unscheduled_latencies {clock scheduled} {
    set found {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        set name [get_full_name $pin]
        if {[dict exists $scheduled $name]} continue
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
