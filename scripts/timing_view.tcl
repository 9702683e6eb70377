# Timing view of one corner

source [file join [file dirname [info script]] load_layout.tcl]
set corner [lindex $corners 0]
set library $::env(LIBRARY)

# Count the tree from the clock port
# The model takes source latency into its arcs, and the top gives its own.
set_clock_latency -source 0 [all_clocks]

puts "view: writing the $corner timing model to $library"
write_timing_model -library_name sombor_lls_$corner -cell_name sombor_lls $library
puts "view: $corner model written"
