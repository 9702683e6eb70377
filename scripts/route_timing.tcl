# Routed design report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Read the extracted parasitics at both corners
# ASAP7 has one set of extraction rules, so both corners take the same file.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]

# Count hold buffers and SLVT cells
# Repair names every hold buffer it inserts hold<N>.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_count }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
puts [format "route: %d cells, %.0f um2, %d SLVT (%.1f%%)" $cell_count $cell_area $slvt_count \
    [expr {100.0 * $slvt_count / $cell_count}]]
puts [format "route: %d hold buffers, %.0f um2, %.2f%% of the cell area" $hold_count $hold_area \
    [expr {100.0 * $hold_area / $cell_area}]]

# Report slack by clock
# Setup is read at the slow corner, hold at both.
proc worst {clock delay corner} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -path_group $clock]
    expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}
}
puts "timing: worst slack by clock (ps)"
puts [format "  %-11s %10s %10s %10s" clock "setup slow" "hold slow" "hold fast"]
foreach clock {clk_ring clk_phy_tx clk_phy_rx clk_reg clk_scan} {
    puts [format "  %-11s %10s %10s %10s" $clock [worst $clock max slow] [worst $clock min slow] [worst $clock min fast]]
}
report_tns -max
report_tns -min

# Report the trees
report_clock_skew -setup
report_clock_latency
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} > $::env(REPORTS_DIR)/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} > $::env(REPORTS_DIR)/route_hold.rpt
