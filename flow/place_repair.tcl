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

# Repair setup before the clock tree
# The stock flow leaves setup to the tree step, but the placed netlist is
# judged against the period first, so the worst ends are repaired here.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
