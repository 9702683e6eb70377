# Timing of the ECO layout

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ECO_TIMING_STAGE)
load_design $stage.odb $stage.sdc
set root [file normalize [file join [file dirname [info script]] ..]]
puts "eco_timing: $stage"

# Define the scenes of the sign-off's modes
# As in the leakage recovery: every scene must exist before the parasitics
# are read.
set_mode func
set_mode shift
define_scene slow_shift -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene fast_shift -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func_1410
define_scene slow_1410 -mode func_1410 -liberty $::env(SLOW_LIB_FILES)
define_scene fast_1410 -mode func_1410 -liberty $::env(FAST_LIB_FILES)

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/[file tail $stage].spef
write_spef $spef
read_spef $spef

# Read each mode's constraints
set ::clock_tree_built 1
set here [pwd]
cd $root
foreach {mode sdc} {
    func constraints/sombor_lls_1500_func.sdc
    shift constraints/sombor_lls_1500_shift.sdc
    func_1410 constraints/sombor_lls_func.sdc
} {
    set_mode $mode
    source $sdc
    set_propagated_clock [all_clocks]
}
cd $here
set_mode func

# Report each scene's worst slack
foreach {scene kind} {slow max slow_shift max slow_1410 max fast min fast_shift min fast_1410 min} {
    puts [format "eco_timing: %-10s %-5s %7.1f ps" $scene [expr {$kind eq "max" ? "setup" : "hold"}] \
        [expr {[sta::worst_slack_scene [sta::find_scene $scene] $kind] * 1e12}]]
}

# Report each scene's worst paths
foreach {scene kind} {slow max slow_1410 max fast min fast_shift min} {
    puts "eco_timing: worst paths at $scene"
    report_checks -path_delay $kind -scenes $scene -group_path_count 4 -sort_by_slack -format end -digits 1
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {cap slew} -digits 1

# Report the paths of the new logic
# Every path through a spare cell in use ends at a new register or at a
# count register.
set ends {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match {spare_*} $name] && [[$inst getMaster] isSequential] && [[$inst findITerm QN] getNet] ne "NULL"} {
        lappend ends [get_pins $name/D]
    }
    if {[string match {u_csr.protocol_count_q*} [string map {\\ ""} $name]]} {
        lappend ends [get_pins $name/D]
    }
}
puts "eco_timing: [llength $ends] ends of the new logic"
foreach {scene kind} {slow max slow_1410 max slow_shift max fast min fast_1410 min fast_shift min} {
    set paths [find_timing_paths -to $ends -path_delay $kind -group_path_count 1000 -endpoint_path_count 1 -scenes $scene]
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack; set worst_path $path }
    }
    puts [format "eco_timing: new logic %-10s %-5s %7.1f ps at %s" $scene [expr {$kind eq "max" ? "setup" : "hold"}] \
        $worst [get_full_name [get_property $worst_path endpoint]]]
}
foreach end $ends {
    set line [format "eco_timing: end %-45s" [get_full_name $end]]
    foreach {scene kind} {slow max slow_1410 max fast min fast_shift min} {
        set path [lindex [find_timing_paths -to $end -path_delay $kind -group_path_count 1 -scenes $scene] 0]
        append line [format " %s %7.1f" $scene [get_property $path slack]]
    }
    puts $line
}
report_checks -to $ends -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -to $ends -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -to $ends -path_delay min -scenes fast_shift -group_path_count 3 -digits 1

# Report the limits
foreach scene {slow slow_shift slow_1410} {
    puts "eco_timing: limits at $scene"
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene
}
