# Pin placement by edge

source [file join [file dirname [info script]] bands.tcl]
set edges [band_edges]
dict with edges {}
set middle_x [expr {($core_x0 + $core_x1) / 2}]
set die [[ord::get_db_block] getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# Constrain a group of ports to a stretch of one edge
proc pins_on {edge from to patterns} {
    set_io_pin_constraint -pin_names [get_ports $patterns] -region [format "%s:%.2f-%.2f" $edge $from $to]
    puts [format "pins: %-8s %7.2f to %7.2f  %s" $edge $from $to $patterns]
}

# North: PHY ports over their FIFOs
pins_on top $core_x0 $middle_x {phy_tx_valid phy_tx_flit* rst_phy_tx_n}
pins_on top $middle_x $core_x1 {phy_rx_valid phy_rx_flit* rst_phy_rx_n}

# South: ring ports, eject and updates west, inject and credit returns east
# The credit pools stand on the south edge, so no pin is put below them.
pins_on bottom $core_x0 [expr {$middle_x - 4}] {ring_ej_* ring_upd_*}
pins_on bottom [expr {$middle_x + 4}] [expr {$pool_x0 - 30}] {ring_inj_*}
pins_on bottom [expr {$pool_x0 - 28}] [expr {$pool_x0 - 2}] {ring_crd_*}
pins_on bottom [expr {$middle_x - 4}] [expr {$middle_x + 4}] {rst_ring_n}

# West: pass-through in, register port and scan controls
pins_on left $middle_y0 $middle_y1 {io_in*}
pins_on left $core_y0 [expr {$middle_y0 - 2}] {reg_* clk_reg rst_reg_n scan_in* scan_mode scan_en}

# East: pass-through out and scan outputs
pins_on right $middle_y0 $middle_y1 {io_out*}
pins_on right $core_y0 [expr {$middle_y0 - 2}] {scan_out*}

# Clock pins where their trees are central
# clk_ring and clk_scan share the middle of the south edge, and each PHY
# clock stands above the middle of its FIFO row.
set clock_pins [list \
    clk_ring M5 [expr {$middle_x - 1.0}] 0 \
    clk_scan M5 [expr {$middle_x + 1.0}] 0 \
    clk_phy_tx M5 [expr {($tx_fifo_x0 + $tx_fifo_x1) / 2}] $die_y1 \
    clk_phy_rx M5 [expr {($rx_fifo_x0 + $rx_fifo_x1) / 2}] $die_y1]
# Leave the pin size to the layer's own minimum and move the pin onto a
# track at the die edge, or the router reports width and off-track faults.
foreach {name layer x y} $clock_pins {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    puts [format "pins: %-10s fixed near %.2f %.2f on %s" $name $x $y $layer]
}

# Every other pin at its position of release 1.2
# The pin placer orders buses by the logic behind them, so a new netlist
# would move them. The abstract keeps the released pins: each is placed
# where run R17 had it, and the pin placement step then finds none left.
source [file join [file dirname [info script]] pins_release_1_2.tcl]
set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {NONE UNPLACED}} { incr placed }
}
puts "pins: $placed of [llength [[ord::get_db_block] getBTerms]] pins placed"
