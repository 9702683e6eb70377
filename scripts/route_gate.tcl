# Routed design gate for continuous integration
#
# Fails on a router DRC marker, an unrouted signal net or negative slack in
# the mode and corner given, unless signoff/pending lists the miss under the
# sign-off check that judges it (routing or slack). Run once a mode and a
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
        if {[string match "${prefix}*" [string trim $line]]} { lappend rows [string trim $line] }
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
        incr failures [judge $label slack [format "worst %s slack %.1f ps at %s, mode %s, corner %s" $label $slack $endpoint $mode $corner]]
    } else {
        puts [format "gate: PASS %s: worst slack %.1f ps, mode %s, corner %s" $label $slack $mode $corner]
    }
}

if {$failures} { exit 1 }
puts "gate: PASS mode $mode corner $corner"
