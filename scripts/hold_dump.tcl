# Hold slack dump for the margin's derivation

source [file join [file dirname [info script]] load_layout.tcl]
if {!([info exists ::env(SPEF)] && $::env(SPEF) ne "")} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "dump: clock wires estimated on M5"
}
set_propagated_clock [all_clocks]

# Write the worst hold slack of the closest endpoints
set count [expr {[info exists ::env(ENDPOINTS)] ? $::env(ENDPOINTS) : 20000}]
set out [open $::env(DUMP) w]
puts $out "endpoint\tslack"
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count $count -endpoint_path_count 1] {
    puts $out "[get_full_name [get_property $path endpoint]]\t[format %.2f [get_property $path slack]]"
}
close $out
puts "dump: wrote $::env(DUMP)"
