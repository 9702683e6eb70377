# Placed timing by clock

# Usage: laypnr -exit scripts/place_timing.tcl (RESULTS_DIR, PLATFORM_DIR and
# the flow's library lists in the environment, from the project root)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

puts "timing: worst setup path of each clock at the slow corner"
report_checks -path_delay max -corner slow -group_path_count 1 -format end
report_worst_slack -max
report_tns -max
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} > $::env(REPORTS_DIR)/place_setup.rpt
puts "timing: worst hold path of each clock at the fast corner"
report_checks -path_delay min -corner fast -group_path_count 1 -format end
write_def $::env(RESULTS_DIR)/3_place.def
