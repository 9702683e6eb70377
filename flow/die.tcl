# Die size from the synthesized area

# Size the core from the netlist
# The core holds the cells and macros at CORE_UTILIZATION, at the outline's
# aspect ratio. It is never made smaller than the macro bands need: the
# replay row, the stage-2 channel and the receive buffer across, and the
# south band, the macro row, the transmit link band and the FIFO row up.
set block [ord::get_db_block]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_area [expr {$area / $utilization}]
set width [expr {max(sqrt($core_area / $aspect), 340.0)}]
set height [expr {max($width * $aspect, 195.0)}]

# Snap to sites and rows
set site_width 0.054
set row_height 0.270
set width [expr {ceil($width / $site_width / 20) * 20 * $site_width}]
set height [expr {ceil($height / $row_height / 4) * 4 * $row_height}]
set margin $::env(CORE_MARGIN)

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
unset ::env(CORE_UTILIZATION)
puts [format "die: cell and macro area %.0f um2, core %.2f x %.2f um (%.1f%% used)" \
    $area $width $height [expr {100.0 * $area / ($width * $height)}]]
