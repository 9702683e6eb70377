# Pass-through stage regions

source [file join [file dirname [info script]] bands.tcl]
set edges [band_edges]
set block [ord::get_db_block]
set y0 [dict get $edges middle_y0]
set y1 [dict get $edges middle_y1]

# The three stages sit across the middle band: at the west edge, in the
# channel between the replay buffer and the receive buffer, and at the east
# edge. The regions are inclusive, so other cells may share them.
set regions [list \
    stage1_q [dict get $edges core_x0] [expr {[dict get $edges replay_x0] - 2.0}] \
    stage2_q [expr {[dict get $edges replay_x1] + 2.0}] [expr {[dict get $edges buffer_x0] - 2.0}] \
    stage3_q [expr {[dict get $edges buffer_x1] + 2.0}] [dict get $edges core_x1]]

foreach {stage x0 x1} $regions {
    set region [odb::dbRegion_create $block passthru_$stage]
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match "*u_passthru.${stage}*" [$inst getName]]} {
            $region addInst $inst
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 2 "no register of pass-through $stage found"
    }
    puts [format "passthru: %d registers of %s in x %.1f to %.1f, y %.1f to %.1f" $count $stage $x0 $x1 $y0 $y1]
}
