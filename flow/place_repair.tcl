# Setup repair after placement

# Buffer the reset ports and keep their buffers
# The reset port rst_ring_n reached global placement's end without its port
# buffer in run R10, and the sign-off wants a buffer at every port. A reset
# port that lacks one gets it here, beside the port, and every reset port's
# buffer is kept from later repair.
set block [ord::get_db_block]
foreach port {rst_ring_n rst_phy_tx_n rst_phy_rx_n rst_reg_n} {
    set bterm [$block findBTerm $port]
    set sinks [[$bterm getNet] getITerms]
    set first [[lindex $sinks 0] getInst]
    if {[llength $sinks] != 1 || ![string match BUF* [[$first getMaster] getName]]} {
        set box [$bterm getBBox]
        set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
        set loads [lmap sink $sinks {get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]}]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -location $location \
            -buffer_name ${port}_buffer -net_name ${port}_buffered
        set first [[lindex [[$bterm getNet] getITerms] 0] getInst]
        puts "place: $port given the port buffer [$first getName]"
    }
    set_dont_touch [get_cells [$first getName]]
}

# Move far input buffers beside their ports
# A hand-off timing model gives an input the lumped capacitance of its net,
# so a long wire between a port and its buffer times faster at the top than
# in the block. The register port's buffers stood 95 to 108 um inland in run
# R12, and its models missed the flat timing by 4 to 6 ps, while pass-through
# inputs up to 50 um inland agreed within 0.7 ps. A port buffer more than
# 60 um from its pin is moved to the pin and kept there. Moving every buffer
# over 20 um (run R14) crowded the north and west edges in global routing.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [[$bterm getNet] getSigType] ne "SIGNAL"} continue
    set sinks [[$bterm getNet] getITerms]
    if {[llength $sinks] != 1} continue
    set buffer [[lindex $sinks 0] getInst]
    if {![string match *BUF* [[$buffer getMaster] getName]] || [$buffer isFixed]} continue
    set box [$bterm getBBox]
    set pin_x [$box xCenter]
    set pin_y [$box yCenter]
    lassign [$buffer getLocation] buffer_x buffer_y
    if {[ord::dbu_to_microns [expr {abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)}]] <= 60} continue
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    set_dont_touch [get_cells [$buffer getName]]
    incr moved
}
puts "place: $moved input buffers moved beside their ports"
detailed_placement

# Repair setup before the clock tree
# The stock flow leaves setup to the tree step, but the placed netlist is
# judged against the period first, so the worst ends are repaired here.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
