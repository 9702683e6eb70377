# Damaged copy of a timing model

lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# Index just past the brace that closes the group opened at start
proc group_end {text start} {
    set depth 0
    set length [string length $text]
    for {set i [string first "\{" $text $start]} {$i < $length} {incr i} {
        switch -- [string index $text $i] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return [expr {$i + 1}] } }
        }
    }
    error "unbalanced group at $start"
}

# Bounds of a pin's group
proc pin_group {text name} {
    set start [string first "pin(\"$name\")" $text]
    if {$start < 0} { error "no pin $name in the model" }
    list $start [group_end $text $start]
}

# Drop every arc of the first PHY flit bit
lassign [pin_group $text {phy_tx_flit[0]}] start end
set pin [string range $text $start $end-1]
set dropped 0
while {[set arc [string first "timing()" $pin]] >= 0} {
    set pin [string replace $pin $arc [group_end $pin $arc]-1]
    incr dropped
}
set text [string replace $text $start $end-1 $pin]
puts "damage: dropped $dropped arcs of phy_tx_flit\[0\]"

# Add an amount to every number in a text
proc shift_numbers {text amount} {
    set result ""
    set last 0
    foreach range [regexp -all -inline -indices -- {-?[0-9]+(?:\.[0-9]+)?} $text] {
        lassign $range first final
        append result [string range $text $last $first-1]
        append result [format %.2f [expr {[string range $text $first $final] + $amount}]]
        set last [expr {$final + 1}]
    }
    append result [string range $text $last end]
}

# Shift the setup of the first eject message bit by 10 ps
lassign [pin_group $text {ring_ej_msg[0]}] start end
set pin [string range $text $start $end-1]
set arc [string first "timing_type : setup_rising;" $pin]
if {$arc < 0} { error "ring_ej_msg\[0\] has no setup arc" }
set arc_start [string last "timing()" $pin $arc]
set arc_end [group_end $pin $arc_start]
set group [string range $pin $arc_start $arc_end-1]
foreach range [lreverse [regexp -all -inline -indices {values\([^)]*\)} $group]] {
    lassign $range first final
    set group [string replace $group $first $final \
        [shift_numbers [string range $group $first $final] 10]]
}
set pin [string replace $pin $arc_start $arc_end-1 $group]
set text [string replace $text $start $end-1 $pin]
puts "damage: shifted the setup of ring_ej_msg\[0\] by 10 ps"

set file [open $target w]
puts -nonewline $file $text
close $file
