# Clock schedule check

source [file join [file dirname [info script]] load_layout.tcl]
source $root/scripts/clock_arrivals.tcl
set offset_limit 150.0
set plan_tolerance 30.0
set failures 0

# Measure each clock's mean at the unscheduled registers
set clock_mean {}
foreach clock [lsort -unique [lmap group $groups {dict get $group clock}]] {
    dict set clock_mean $clock [mean [dict values [unscheduled_latencies $clock $scheduled]]]
}

# Compare each group with its plan
# The achieved offset is the mean over the group's clock pins, and the
# spread shows how far single members stand from it.
puts "schedule: planned against achieved offset at the slow corner (ps)"
puts [format "  %-14s %-10s %5s %8s %8s %8s %8s" group clock pins planned achieved error spread]
foreach group $groups {
    set name [dict get $group group]
    set clock [dict get $group clock]
    set planned [dict get $group offset]
    set pins [schedule_pins [dict get $group members] $clock]
    if {![llength $pins]} {
        puts "schedule: FAIL $name matches no clock pin of $clock"
        incr failures
        continue
    }
    set offsets [lmap pin $pins {expr {[pin_latency $pin] - [dict get $clock_mean $clock]}}]
    set achieved [mean $offsets]
    set error [expr {$achieved - $planned}]
    set spread [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
    puts [format "  %-14s %-10s %5d %8.1f %8.1f %8.1f %8.1f" $name $clock [llength $pins] $planned $achieved $error $spread]
    if {abs($planned) > $offset_limit} {
        puts [format "schedule: FAIL %s planned offset %.1f ps is more than %.0f ps from the mean" $name $planned $offset_limit]
        incr failures
    }
    if {abs($error) > $plan_tolerance} {
        puts [format "schedule: FAIL %s achieved %.1f ps, more than %.0f ps from the plan" $name $achieved $plan_tolerance]
        incr failures
    }
}

if {$failures} { exit 1 }
puts "schedule: PASS every offset within $offset_limit ps of the mean and achieved within $plan_tolerance ps of plan"
