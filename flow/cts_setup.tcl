# Clock tree setup

# Tree cells
# The tree's arguments are set in full (CTS_ARGS, tools/flow.mk), so the
# buffer list is given here.
set_cts_config -buf_list $::env(CTS_BUF_LIST)

# Price clock wires on M5
# The platform prices clock wires at 51 ohm/um, about M2, while the trees are
# routed on M5 and above (19 ohm/um).
set_wire_rc -clock -layer M5

# Take the memory clock pins off the tree
# The tree builder would put the memory clock pins on a tree of their own
# and balance it only coarsely against the registers. Each memory group gets
# a branch of its own after the tree is built, clocked at its planned offset.
set ::memory_clocks {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        lappend ::memory_clocks [list $iterm [$net getName] $clocks]
        $iterm disconnect
    }
}
puts "cts: [llength $::memory_clocks] memory clock pins held off the tree"
