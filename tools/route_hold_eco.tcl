# Hold ECO on the routed design

# Give the cut layers the kit's resistances
# The technology abstract leaves them at zero, so an extraction of the routed
# design would miss the via stacks down to the memory pins and clock sinks.
# The values are those of the platform's own wire model, in ohms a cut.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts_set 0
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via ohms]} {
        set layer [[ord::get_db_tech] findLayer $via]
        if {$layer eq "NULL"} continue
        $layer setResistance [expr {$ohms * 1000.0}]
        incr cuts_set
    }
}
close $rc_file
puts "eco: $cuts_set cut layers given the kit's resistance"
if {$cuts_set == 0} {
    error "eco: no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}

# Repair hold on the routed design
# From the tree step to the routed design most endpoints lose under 10 ps of
# hold slack, but memory inputs on long nets lose up to 56 ps, and the
# sign-off's timing has read up to 7 ps below the flow's. Each round extracts,
# buffers the misses, mends slew and load limits, and routes them, and a round
# that makes timing worse is undone. Hold buffers may use the kit's delay
# cells, as in the tree step.
define_process_corner -ext_model_index 0 X
set hold_cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_routed_timing -rounds 3 -hold_margin 8 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -droute_end_iter 64]
set_dont_use $hold_cells
