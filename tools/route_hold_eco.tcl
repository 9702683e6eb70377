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
# cells, as in the tree step. The margin is 8 ps (ROUTE_HOLD_MARGIN for
# trials). With -hold_missed_only (LLS_HOLD_ARGS, tools/flow.mk) only the
# ends under the margin are padded: without it, run R18b found 78 ends
# under 8 ps with 10 ps missing in all and still inserted 1,672 buffers,
# padding ends that met the margin narrowly; with it, 22 (run R18e).
define_process_corner -ext_model_index 0 X
set hold_cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
set hold_margin [expr {[info exists ::env(ROUTE_HOLD_MARGIN)] ? $::env(ROUTE_HOLD_MARGIN) : 8}]
puts "eco: hold margin $hold_margin ps"
repair_routed_timing -rounds 3 -hold_margin $hold_margin \
    -hold_args [list {*}[expr {[info exists ::env(LLS_HOLD_ARGS)] ? $::env(LLS_HOLD_ARGS) : ""}]] \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -droute_end_iter 64]
set_dont_use $hold_cells
