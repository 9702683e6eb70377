# Hold buffer area check

set layout_only 1
source [file join [file dirname [info script]] load_layout.tcl]
set limit 7.0

# Sum hold buffer area
# Hold repair names each buffer that it inserts hold<N>. Taps, fillers and
# macros are not standard-cell area here.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
puts [format "hold buffers: %d buffers, %.1f um2 of %.1f um2 of standard cells" $hold_count $hold_area $cell_area]

# Judge against the budget
if {$share < $limit} {
    puts [format "hold buffers: PASS %.2f%% (under %.0f%%)" $share $limit]
} else {
    puts [format "hold buffers: FAIL %.2f%% (under %.0f%%)" $share $limit]
    exit 1
}
