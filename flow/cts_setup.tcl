# Clock tree setup

# Price clock wires on M5
# The platform prices clock wires at 51 ohm/um, about M2, while the trees are
# routed on M5 and above (19 ohm/um).
set_wire_rc -clock -layer M5

# Take the memory clock pins off the tree
# The tree builder would give the memory clock pins a tree of their own and
# clock them well ahead of their registers, which costs hold buffers on
# every memory input. They are joined to the register tree once it is built.
set ::memory_clocks {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set flops {}
        foreach sink [$net getITerms] {
            set sink_inst [$sink getInst]
            if {[string match SDFH* [[$sink_inst getMaster] getName]]} { lappend flops $sink_inst }
        }
        lappend ::memory_clocks [list $iterm [$net getName] $flops]
        $iterm disconnect
    }
}
puts "cts: [llength $::memory_clocks] memory clock pins held off the tree"
