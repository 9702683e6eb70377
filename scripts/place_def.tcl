# Stage DEF

set stage [expr {[info exists ::env(DEF_STAGE)] ? $::env(DEF_STAGE) : "3_place"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
write_def $::env(RESULTS_DIR)/$stage.def
puts "layout: wrote $::env(RESULTS_DIR)/$stage.def"
