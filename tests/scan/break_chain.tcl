# Broken scan netlists

# Usage: tclsh tests/scan/break_chain.tcl enable|swap NETLIST CHAIN_TABLE CHAIN OUTPUT
lassign $argv mode netlist_file table_file chain output_file

proc fail {message} {
    puts "break_chain: ERROR $message"
    exit 1
}

# Read the chain table
set first {}
set last {}
set channel [open $table_file]
foreach line [split [read $channel] "\n"] {
    if {[string match "#*" $line] || [llength $line] != 5} continue
    lassign $line index length inversions first_flop last_flop
    dict set first $index $first_flop
    dict set last $index $last_flop
}
close $channel
if {![dict exists $first $chain]} { fail "chain $chain is not in $table_file" }

set channel [open $netlist_file]
set text [read $channel]
close $channel

# Locate one instance statement by name
proc find_statement {text name} {
    set start [string first "\\$name " $text]
    if {$start < 0} { set start [string first " $name (" $text] }
    if {$start < 0} { fail "instance $name not found" }
    set end [string first ";" $text $start]
    list $start $end
}

# Replace the net on one pin of an instance
proc pin_net {text name pin} {
    lassign [find_statement $text $name] start end
    set statement [string range $text $start $end]
    if {![regexp -indices "\\.$pin\\(\\s*(\[^()\]*?)\\s*\\)" $statement -> range]} {
        fail "$name has no $pin pin"
    }
    list [expr {$start + [lindex $range 0]}] [expr {$start + [lindex $range 1]}]
}

switch $mode {
    enable {
        # Tie SE of the chain's last flop low

        set flop [dict get $last $chain]
        lassign [pin_net $text $flop SE] from to
        puts "break_chain: tying SE of $flop (chain $chain) low, was [string range $text $from $to]"
        set text [string replace $text $from $to "1'b0"]
    }
    swap {
        # Swap the SI nets of the first flops of this chain and the next
        set other [expr {($chain + 1) % [dict size $first]}]
        set flop_a [dict get $first $chain]
        set flop_b [dict get $first $other]
        lassign [pin_net $text $flop_a SI] from_a to_a
        lassign [pin_net $text $flop_b SI] from_b to_b
        set net_a [string range $text $from_a $to_a]
        set net_b [string range $text $from_b $to_b]
        puts "break_chain: swapping SI of $flop_a (chain $chain) and $flop_b (chain $other)"
        # Replace the later pin first so that the earlier offsets stay valid
        if {$from_a > $from_b} {
            set text [string replace $text $from_a $to_a $net_b]
            set text [string replace $text $from_b $to_b $net_a]
        } else {
            set text [string replace $text $from_b $to_b $net_a]
            set text [string replace $text $from_a $to_a $net_b]
        }
    }
    default {
        fail "unknown mode $mode"
    }
}

set channel [open $output_file w]
puts -nonewline $channel $text
close $channel
puts "break_chain: wrote $output_file"
