# Scan chain trace

# Usage: tclsh scripts/scan_trace.tcl NETLIST CHAIN_TABLE [CHAINS] [CHAIN_MAX]
lassign $argv netlist_file table_file chain_count chain_max
if {$table_file eq ""} {
    puts stderr "usage: scan_trace.tcl NETLIST CHAIN_TABLE \[CHAINS\] \[CHAIN_MAX\]"
    exit 2
}
if {$chain_count eq ""} { set chain_count 24 }
if {$chain_max eq ""} { set chain_max 1000 }

proc fail {message} {
    puts "scan_trace: ERROR $message"
    exit 1
}

# Strip the escape and spacing from a net or instance name
proc clean_name {name} {
    set name [string trim $name]
    if {[string index $name 0] eq "\\"} { set name [string range $name 1 end] }
    string trim $name
}

# Read the netlist
puts "scan_trace: reading $netlist_file"
set channel [open $netlist_file]
set text [read $channel]
close $channel

# Index the cells by their input and output nets
# Only the cells that a chain passes through matter: scan flops, buffers and
# inverters, and plain flops whose D an AO22 drives, which a metal-only
# change puts into a chain with the AO22 as its scan multiplexer (B1 the
# chain, B2 scan_en). Every other cell ends a path.
set instances 0
set flops {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
        lappend loads([clean_name $source]) [list alias [clean_name $target] {}]
        continue
    }
    if {![regexp {^([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> cell name pins]} continue
    if {$cell eq "module"} continue
    incr instances
    set name [clean_name $name]
    if {[regexp {^SDFH} $cell]} {
        set kind flop
        lappend flops $name
    } elseif {[regexp {^(BUF|HB)} $cell]} {
        set kind buffer
    } elseif {[regexp {^(INV|CKINV)} $cell]} {
        set kind inverter
    } elseif {[regexp {^AO22} $cell]} {
        set kind multiplexer
    } elseif {[regexp {^DFFHQN} $cell]} {
        set kind plain
    } else {
        continue
    }
    foreach {- pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)} $pins] {
        set net [clean_name $net]
        if {$net eq ""} continue
        if {$pin in {QN Y}} {
            set output($name) $net
        } elseif {$pin in {SI A} || ($kind eq "multiplexer" && $pin eq "B1")} {
            lappend loads($net) [list $kind $name $pin]
        } elseif {$kind eq "plain" && $pin eq "D"} {
            set plain_flop($net) $name
        }
    }
}
unset text

# Count the plain flops behind a multiplexer as scan flops
foreach {net entries} [array get loads] {
    foreach entry $entries {
        lassign $entry kind name pin
        if {$kind eq "multiplexer" && [info exists output($name)] && [info exists plain_flop($output($name))]} {
            lappend flops $plain_flop($output($name))
        }
    }
}
puts "scan_trace: [llength $flops] scan flops among $instances cells"

# Follow a net through buffers and inverters to the scan inputs and ports
# Returns a list of {kind name inversions}.
proc scan_targets {net} {
    global loads output plain_flop
    set found {}
    set frontier [list [list $net 0]]
    while {[llength $frontier]} {
        set next {}
        foreach entry $frontier {
            lassign $entry current inversions
            if {[regexp {^scan_out\[([0-9]+)\]$} $current -> port]} {
                lappend found [list port $port $inversions]
            }
            if {![info exists loads($current)]} continue
            foreach load $loads($current) {
                lassign $load kind name pin
                switch $kind {
                    alias {
                        lappend next [list $name $inversions]
                    }
                    flop {
                        if {$pin eq "SI"} { lappend found [list flop $name $inversions] }
                    }
                    buffer {
                        if {[info exists output($name)]} { lappend next [list $output($name) $inversions] }
                    }
                    inverter {
                        if {[info exists output($name)]} { lappend next [list $output($name) [expr {$inversions + 1}]] }
                    }
                    multiplexer {
                        if {[info exists output($name)] && [info exists plain_flop($output($name))]} {
                            lappend found [list flop $plain_flop($output($name)) $inversions]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Trace each chain from its scan_in to a scan_out
set table [open $table_file w]
puts $table "# chain length inversions first_flop last_flop"
set chained 0
set failures 0
for {set index 0} {$index < $chain_count} {incr index} {
    set net "scan_in\[$index\]"
    set inversions 0
    set length 0
    set first ""
    set last ""
    set end ""
    while {1} {
        set targets [scan_targets $net]
        if {[llength $targets] != 1} {
            puts "scan_trace: chain $index breaks after [expr {$last eq {} ? {scan_in} : $last}] with [llength $targets] scan loads ([join $targets {, }])"
            incr failures
            break
        }
        lassign [lindex $targets 0] kind name steps
        incr inversions $steps
        if {$kind eq "port"} {
            set end $name
            break
        }
        if {[info exists visited($name)]} {
            puts "scan_trace: chain $index runs into $name a second time"
            incr failures
            break
        }
        set visited($name) $index
        if {$first eq ""} { set first $name }
        set last $name
        incr length
        incr inversions
        if {![info exists output($name)]} {
            puts "scan_trace: chain $index ends at $name, whose QN is unconnected"
            incr failures
            break
        }
        set net $output($name)
    }
    incr chained $length
    if {$end eq ""} continue
    if {$end != $index} {
        puts "scan_trace: chain $index leaves at scan_out\[$end\]"
        incr failures
        continue
    }
    if {$length > $chain_max} {
        puts "scan_trace: chain $index holds $length flops, above $chain_max"
        incr failures
    }
    puts $table [format "%2d %4d %4d %s %s" $index $length $inversions $first $last]
    puts [format "scan_trace: chain %2d  %4d flops  %3d inversions  %s -> %s" $index $length $inversions $first $last]
}
close $table

# Count the flops left out
set unstitched [expr {[llength $flops] - $chained}]
puts "scan_trace: $chained flops in chains, $unstitched left out"
if {$unstitched > 0} {
    set examples [lrange [lmap flop $flops { expr {[info exists visited($flop)] ? [continue] : $flop} }] 0 4]
    puts "scan_trace: left out, for example: [join $examples {, }]"
    incr failures
}
if {$failures} {
    fail "$failures faults in the chains of $netlist_file"
}
puts "scan_trace: wrote $table_file"
