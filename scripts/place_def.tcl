# Placed DEF

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
write_def $::env(RESULTS_DIR)/3_place.def
puts "place: wrote $::env(RESULTS_DIR)/3_place.def"
