# Clock tree check

source [file join [file dirname [info script]] load_layout.tcl]
source $root/scripts/clock_arrivals.tcl
set insertion_limit 380.0
set skew_limit 60.0
set failures 0

# Measure every clock of the mode
puts "clock tree: unscheduled registers at the slow corner, mode $mode (ps)"
puts [format "  %-11s %9s %8s %8s %8s %8s" clock registers mean earliest latest skew]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies [dict values [unscheduled_latencies $name $scheduled]]
    if {$::unreached} {
        puts [format "clock tree: NOTE %s reaches %d registers behind clock gates held open in mode %s with no edge in this timer; they are not measured here (the sign-off's clocks check times them)" $name $::unreached $mode]
    }
    if {![llength $latencies]} {
        puts "clock tree: FAIL $name reaches no unscheduled register"
        incr failures
        continue
    }
    set earliest [tcl::mathfunc::min {*}$latencies]
    set latest [tcl::mathfunc::max {*}$latencies]
    set skew [expr {$latest - $earliest}]
    puts [format "  %-11s %9d %8.1f %8.1f %8.1f %8.1f" $name [llength $latencies] [mean $latencies] $earliest $latest $skew]
    if {$latest > $insertion_limit} {
        puts [format "clock tree: FAIL %s insertion delay %.1f ps (at most %.0f)" $name $latest $insertion_limit]
        incr failures
    }
    if {$skew > $skew_limit} {
        puts [format "clock tree: FAIL %s skew %.1f ps (at most %.0f)" $name $skew $skew_limit]
        incr failures
    }
}

if {$failures} { exit 1 }
puts "clock tree: PASS insertion delay at most $insertion_limit ps and skew at most $skew_limit ps on every clock"
