# SLVT share check

set layout_only 1
source [file join [file dirname [info script]] load_layout.tcl]
set limit 32.0

# Count standard cells by threshold
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cell_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_count }
}
set share [expr {$cell_count > 0 ? 100.0 * $slvt_count / $cell_count : 100.0}]
puts "slvt: $slvt_count SLVT cells of $cell_count standard cells"

# Judge against the limit
if {$share <= $limit} {
    puts [format "slvt: PASS %.1f%% (at most %.0f%%)" $share $limit]
} else {
    puts [format "slvt: FAIL %.1f%% (at most %.0f%%)" $share $limit]
    exit 1
}
