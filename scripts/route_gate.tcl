# Routed design gate for continuous integration
#
# Fails on a router DRC marker, an unrouted signal net or negative slack in
# the mode and corner given, unless signoff/pending lists the miss under the
# sign-off check that judges it (routing or slack), or lists each failing
# endpoint in a row of the project's own (route_gate.LABEL.ENDPOINT). Run once a mode and a
# corner, since one corner loaded at a time times as the sign-off does.
#
# Environment: LAYOUT, SPEF, MODE, CORNERS (one corner), DRC_REPORT, PENDING.

source [file join [file dirname [info script]] load_layout.tcl]
set corner [lindex $corners 0]
set failures 0

# Rows of the pending list whose key starts with a prefix
proc pending_rows {prefix} {
    set rows {}
    if {![file readable $::env(PENDING)]} { return $rows }
    set channel [open $::env(PENDING)]
    foreach line [split [read $channel] \n] {
        if {[string first $prefix [string trim $line]] == 0} { lappend rows [string trim $line] }
    }
    close $channel
    return $rows
}

proc judge {what check message} {
    set rows [pending_rows "sombor_lls:$check"]
    if {[llength $rows]} {
        puts "gate: LISTED $what: $message (signoff/pending: [lindex $rows 0])"
        return 0
    }
    puts "gate: FAIL $what: $message"
    return 1
}

# Router markers
# The router writes one entry a marker; an empty or missing report after a
# finished route means none. A missing report fails.
if {![file exists $::env(DRC_REPORT)]} {
    puts "gate: FAIL drc: $::env(DRC_REPORT) is missing"
    exit 1
}
set channel [open $::env(DRC_REPORT)]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$markers} {
    incr failures [judge drc routing "$markers router DRC markers"]
} else {
    puts "gate: PASS drc: no router DRC marker"
}

# Unrouted signal nets
# Every signal net with a driver and a load must carry wires.
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
    incr failures [judge unrouted routing "[llength $unrouted] signal nets without wires, such as [lrange $unrouted 0 4]"]
} else {
    puts "gate: PASS unrouted: every signal net is routed"
}

# Slack
# Setup at the slow corner, hold at the corner given.
foreach {delay label} {max setup min hold} {
    if {$delay eq "max" && $corner ne "slow"} continue
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "gate: FAIL $label: no path was timed in mode $mode"
        incr failures
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    if {$slack < 0} {
        set message [format "worst %s slack %.1f ps at %s, mode %s, corner %s" $label $slack $endpoint $mode $corner]
        if {[llength [pending_rows "sombor_lls:slack"]]} {
            incr failures [judge $label slack $message]
            continue
        }
        # Ends that the project lists itself
        # A row route_gate.LABEL.ENDPOINT in signoff/pending lists a miss that
        # the sign-off's own timing passes but this gate, on the flow's
        # parasitics, reads as failing. It passes that endpoint alone: every
        # other failing endpoint still fails the gate.
        set unlisted {}
        set listed {}
        foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack] {
            set end [get_full_name [get_property $path endpoint]]
            set rows [pending_rows "route_gate.$label.$end "]
            if {[llength $rows]} {
                lappend listed [format "%s %.1f ps" $end [get_property $path slack]]
            } else {
                lappend unlisted [format "%s %.1f ps" $end [get_property $path slack]]
            }
        }
        if {[llength $unlisted]} {
            puts "gate: FAIL $label: $message; [llength $unlisted] failing endpoints not listed, such as [lrange $unlisted 0 2]"
            incr failures
        } else {
            puts "gate: LISTED $label: $message; every failing endpoint is listed in signoff/pending ([join $listed {, }])"
        }
    } else {
        puts [format "gate: PASS %s: worst slack %.1f ps, mode %s, corner %s" $label $slack $mode $corner]
    }
}

if {$failures} { exit 1 }
puts "gate: PASS mode $mode corner $corner"
