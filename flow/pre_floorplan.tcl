# Floorplan setup

source [file join [file dirname [info script]] die.tcl]

# Keep the hand-built clock muxes
# Each mux is one AND-OR cell and its select inverter. Resizing or buffer
# removal would change the clock path that the trees are balanced through.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {u_clk_[a-z_]+_mux\.(u_mux|u_select_inv)$} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
if {$kept != 8} {
    utl::error FLW 3 "expected 8 clock mux cells, found $kept"
}
puts "floorplan: $kept clock mux cells kept as built"
