# Placed utilization check

set layout_only 1
source [file join [file dirname [info script]] load_layout.tcl]
set lowest 50.0
set highest 65.0

# Sum cell and macro area
# Taps count with the cells and fillers are left out, as in the floorplan check.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %.0f um2 of cells, %.0f um2 of macros, core %.0f um2" $cell_area $macro_area $core_area]

# Judge against the band
if {$utilization >= $lowest && $utilization <= $highest} {
    puts [format "utilization: PASS %.1f%% (%.0f to %.0f)" $utilization $lowest $highest]
} else {
    puts [format "utilization: FAIL %.1f%% (%.0f to %.0f)" $utilization $lowest $highest]
    exit 1
}
