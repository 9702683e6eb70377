# Floorplan bands

# The bands follow the data flow: the ring on the south edge, the PHY on the
# north edge, the pass-through from west to east. Every figure is in um from
# the core's lower-left corner; the die script keeps the core at least 340 by
# 195 um so that all of them fit.
#
# A 50 um south band keeps the rows between the credit pools and the receive
# buffer taller than 14 um, below which rows get no taps.
set ::bands(south) 50.0
set ::bands(channel) 6.0
set ::bands(replay_x) 24.0
set ::bands(replay_width) [expr {5 * (2 * 16.72 + 6.0)}]
set ::bands(stage2_width) 30.0
set ::bands(buffer_width) [expr {5 * 8.36 + 2 * 6.0}]
set ::bands(middle_height) 84.0
set ::bands(pool_width) [expr {4 * 8.36 + 2 * 6.0}]
set ::bands(fifo_width) [expr {10 * 8.36 + 5 * 6.0}]
set ::bands(fifo_height) 28.0

# Macros snap to the 48 nm M4 track grid, which can lift the FIFO row past
# the top of the core, so the row is set one track lower.
set ::bands(track) 0.048

# Derive the band edges from the core
proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }
}

proc band_edges {} {
    lassign [core_box] x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set edges [dict create core_x0 $x0 core_y0 $y0 core_x1 $x1 core_y1 $y1]
    dict set edges middle_y0 [expr {$y0 + $::bands(south)}]
    dict set edges middle_y1 [expr {$y0 + $::bands(south) + $::bands(middle_height)}]
    dict set edges replay_x0 [expr {$x0 + $::bands(replay_x)}]
    dict set edges replay_x1 [expr {$x0 + $::bands(replay_x) + $::bands(replay_width)}]
    dict set edges buffer_x0 [expr {[dict get $edges replay_x1] + $::bands(stage2_width)}]
    dict set edges buffer_x1 [expr {[dict get $edges buffer_x0] + $::bands(buffer_width)}]
    dict set edges pool_x1 [expr {$x1 - 2.0}]
    dict set edges pool_x0 [expr {[dict get $edges pool_x1] - $::bands(pool_width)}]
    dict set edges fifo_y0 [expr {$y1 - $::bands(fifo_height) - $::bands(track)}]
    dict set edges tx_fifo_x0 [expr {$x0 + ($width / 2 - $::bands(fifo_width)) / 2}]
    dict set edges rx_fifo_x0 [expr {$x0 + $width / 2 + ($width / 2 - $::bands(fifo_width)) / 2}]
    dict set edges tx_fifo_x1 [expr {[dict get $edges tx_fifo_x0] + $::bands(fifo_width)}]
    dict set edges rx_fifo_x1 [expr {[dict get $edges rx_fifo_x0] + $::bands(fifo_width)}]
    return $edges
}
