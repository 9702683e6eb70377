# Standard-cell leakage of a layout at one corner
#
# Environment: LAYOUT (DEF or database), CORNERS (one corner, default slow),
# REPORT (file for the power report).
# Leakage needs no activity, so the design is read with its functional
# constraints and placement estimates. The memories' leakage is taken off,
# since the kit's views give it and the specification sets their power.

source [file join [file dirname [info script]] load_layout.tcl]
set corner [lindex $corners 0]
report_power -corner $corner > $::env(REPORT)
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
