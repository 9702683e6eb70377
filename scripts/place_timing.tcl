# Placed design report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Count cells and utilization
# Taps, fill and the macros' own area are kept apart, as the floorplan check
# counts them.
set cell_count 0
set slvt_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] ne "CORE_WELLTAP"} { incr cell_count }
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_count }
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "place: %d placed cells, %.0f um2 of cells, %.0f um2 of macros, core %.0f um2, %.1f%% used" \
    $cell_count $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "place: %d SLVT cells, %.1f%% of the placed cells" $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]

# Unit of a pin: the first level of its name, or the port
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} { return $unit }
    regsub {\[.*} $name {} name
    return "port:$name"
}

# Gather the ends near the period at the slow corner
# Ends within 5% of the ring period are listed by unit, so that the paths
# that repair only just closed show too. One path an endpoint.
set near 35.0
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max $near -sort_by_slack]
set totals {}
set units {}
foreach end $ends {
    set slack [get_property $end slack]
    set clock [get_name [get_property $end endpoint_clock]]
    if {$slack < 0} { dict lappend totals $clock $slack }
    set key "[unit_of [get_property $end startpoint]] -> [unit_of [get_property $end endpoint]]"
    dict lappend units "$clock $key" $slack
}

# Report slack by clock
puts "timing: setup at the slow corner, by capture clock"
puts [format "  %-11s %9s %11s %8s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock {clk_ring clk_phy_tx clk_phy_rx clk_reg clk_scan} {
    set slacks [expr {[dict exists $totals $clock] ? [dict get $totals $clock] : {}}]
    if {[llength $slacks]} {
        set wns [tcl::mathfunc::min {*}$slacks]
        set tns [tcl::mathop::+ {*}$slacks]
    } else {
        set worst [find_timing_paths -path_delay max -corner slow -group_path_count 1 -path_group $clock]
        set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
        set tns 0.0
    }
    puts [format "  %-11s %9s %11.1f %8d" $clock $wns $tns [llength $slacks]]
}

# Report near ends by unit
puts "timing: ends within $near ps by clock and unit (start -> end)"
set rows {}
dict for {key slacks} $units {
    lappend rows [list $key [llength $slacks] [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ {*}$slacks]]
}
foreach row [lsort -real -index 2 $rows] {
    lassign $row key count wns tns
    puts [format "  %-50s %6d ends  WNS %8.1f  TNS %10.1f" $key $count $wns $tns]
}

# Describe the worst paths
# Depth counts the cell outputs along the data path; wire is the sum of the
# net delays, so a long wire shows apart from deep logic.
set detail [open $reports/place_worst_paths.rpt w]
set shown {}
foreach end $ends {
    set key "[unit_of [get_property $end startpoint]] [unit_of [get_property $end endpoint]]"
    if {[dict exists $shown $key] && [dict get $shown $key] >= 3} continue
    dict incr shown $key
    set depth 0
    set wire 0.0
    set previous ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output"} {
            incr depth
        } elseif {$previous ne ""} {
            set wire [expr {$wire + $arrival - $previous}]
        }
        set previous $arrival
    }
    puts $detail [format "%8.1f  depth %2d  wire %6.1f  %s -> %s" [get_property $end slack] $depth $wire \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $detail
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $reports/place_setup.rpt

# Report the pass-through stages
puts "timing: pass-through segments at the slow corner"
set stages [list [get_ports io_in*] u_passthru.stage1_q u_passthru.stage2_q u_passthru.stage3_q [get_ports io_out*]]
foreach from [lrange $stages 0 end-1] to [lrange $stages 1 end] {
    set from_pins [expr {[string match u_* $from] ? [get_cells $from*] : $from}]
    set to_pins [expr {[string match u_* $to] ? [get_pins $to*/D] : $to}]
    set worst [lindex [find_timing_paths -path_delay max -corner slow -from $from_pins -to $to_pins] 0]
    puts [format "  %-22s -> %-22s %8.1f ps" [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]] [get_property $worst slack]]
}

puts "timing: worst hold path of each clock at the fast corner"
report_checks -path_delay min -corner fast -group_path_count 1 -format end

write_def $::env(RESULTS_DIR)/3_place.def
puts "place: wrote $::env(RESULTS_DIR)/3_place.def"

# Estimate congestion
# A global route of the placed netlist, clock nets included as plain nets,
# shows where the macro channels and the bus crossings run short of tracks.
global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $reports/place_congestion.rpt
