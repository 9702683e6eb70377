# Standard-cell leakage of a layout at one corner
#
# Environment: LAYOUT (DEF or database), CORNERS (one corner, default slow),
# REPORT (file for the power report).
# Leakage needs no activity, so the design is read with its functional
# constraints and placement estimates. The memories' leakage is taken off,
# since the kit's views give it and the specification sets their power.

source [file join [file dirname [info script]] load_layout.tcl]
set corner [lindex $corners 0]
report_power -corner $corner -digits 5 > $::env(REPORT)
set f [open $::env(REPORT)]
set text [read $f]
close $f
set leak {}
foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage]} {
        dict set leak $group $leakage
    }
}
foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $leak $group]} {
        puts "leakage: FAIL no $group line in $::env(REPORT)"
        exit 1
    }
}
set cells [expr {([dict get $leak Total] - [dict get $leak Macro]) * 1e3}]
puts [format "leakage: %s corner, standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f)" \
    $corner $cells [expr {[dict get $leak Sequential] * 1e3}] [expr {[dict get $leak Combinational] * 1e3}] \
    [expr {[dict get $leak Clock] * 1e3}]]

# Break the leakage down by kind and threshold voltage
# Cells without timing views (fill, decap, tap) are left out. A clock gate
# or a cell with an output in a clock network counts as clock,
# the other flops and latches as sequential, the rest as combinational. The
# kit's names tell the kinds of cell.
set scene [sta::cmd_scene]
set sums [dict create]
set counts [dict create SL 0 L 0 R 0]
set cells_total 0.0
set timed_masters [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![dict exists $timed_masters $master]} {
        dict set timed_masters $master [expr {[llength [get_lib_cells -quiet */$master]] > 0}]
    }
    if {![dict get $timed_masters $master] || [string match fake* $master]} continue
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> vt]} {
        puts "leakage: FAIL no threshold voltage in [get_property $cell ref_name]"
        exit 1
    }
    set kind combinational
    if {[string match ICG* $master]} {
        set kind clock
    } else {
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            if {[llength [get_property $pin clocks]]} { set kind clock }
        }
        if {$kind ne "clock" && [regexp {^(DFF|SDF|DHL|DLL)} $master]} { set kind sequential }
    }
    set watts [lindex [sta::instance_power $cell $scene] 2]
    dict set sums $kind $vt [expr {([dict exists $sums $kind $vt] ? [dict get $sums $kind $vt] : 0.0) + $watts}]
    dict incr counts $vt
    set cells_total [expr {$cells_total + $watts}]
}
set cells_total [expr {$cells_total * 1e3}]
if {abs($cells_total - $cells) > 0.005 * $cells} {
    puts [format "leakage: FAIL the cells add up to %.3f mW against %.3f mW in the power report" $cells_total $cells]
    exit 1
}
puts "leakage: by kind and threshold voltage (mW)"
puts [format "leakage:   %-14s %7s %7s %7s %7s" kind SLVT LVT RVT total]
foreach kind {sequential combinational clock} {
    set row {}
    set sum 0.0
    foreach vt {SL L R} {
        set value [expr {[dict exists $sums $kind $vt] ? [dict get $sums $kind $vt] * 1e3 : 0.0}]
        lappend row [format %.3f $value]
        set sum [expr {$sum + $value}]
    }
    puts [format "leakage:   %-14s %7s %7s %7s %7.3f" $kind {*}$row $sum]
}
set row {}
foreach vt {SL L R} {
    set value 0.0
    foreach kind {sequential combinational clock} {
        if {[dict exists $sums $kind $vt]} { set value [expr {$value + [dict get $sums $kind $vt] * 1e3}] }
    }
    lappend row [format %.3f $value]
}
puts [format "leakage:   %-14s %7s %7s %7s %7.3f" total {*}$row $cells_total]
set timed [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
puts [format "leakage: cells with timing views: SLVT %d (%.1f%%), LVT %d (%.1f%%), RVT %d (%.1f%%)" \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $timed}] \
    [dict get $counts L] [expr {100.0 * [dict get $counts L] / $timed}] \
    [dict get $counts R] [expr {100.0 * [dict get $counts R] / $timed}]]
