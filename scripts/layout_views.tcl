# Abstract and netlists of the routed block

set layout $::env(LAYOUT)
set views $::env(VIEWS)
puts "views: reading $layout"
read_db $layout
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Write the routed netlist with every cell and its supplies
write_verilog -include_pwr_gnd $views/sombor_lls.v
puts "views: routed netlist written"

# Write the simulation netlist
# Fill, decap and tap cells have no signal pin and no model, so they are
# left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        if {!$signal} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $views/sombor_lls_sim.v
puts "views: simulation netlist written without [llength $physical] physical-only cells"

# Write the abstract
# The stock abstract blocks every layer that the block uses over the whole
# die. That is kept for M1 to M8, where the block's signals and lower
# straps run, but not for M9, whose straps are the supply pins that the
# bumps land on, nor for the implant layers.
set draft $views/sombor_lls_draft.lef
write_abstract_lef -bloat_occupied_layers $draft
set kept {M1 M2 M3 M4 M5 M6 M7 M8}
set input [open $draft]
set output [open $views/sombor_lls.lef w]
set inside 0
set keep 1
while {[gets $input line] >= 0} {
    if {[string trim $line] eq "OBS"} { set inside 1 }
    if {$inside && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} { set keep [expr {$layer in $kept}] }
    if {$inside && [string trim $line] eq "END"} { set inside 0; set keep 1 }
    if {$keep} { puts $output $line }
}
close $input
close $output
file delete $draft

# Report the pins by edge and layer
# Every signal pin must touch the die edge, and each supply pin must have
# its straps on M9.
set die [$block getDieArea]
set edges {}
set failures 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$type in {POWER GROUND}} {
                dict incr edges "$name $layer"
                continue
            }
            set edge ""
            if {[$box xMin] == [$die xMin]} { set edge west }
            if {[$box xMax] == [$die xMax]} { set edge east }
            if {[$box yMin] == [$die yMin]} { set edge south }
            if {[$box yMax] == [$die yMax]} { set edge north }
            if {$edge eq ""} {
                puts "views: FAIL pin $name on $layer does not touch the die edge"
                incr failures
                continue
            }
            dict incr edges "$edge $layer"
        }
    }
}
dict for {key count} $edges { puts "views: $key, $count pin shapes" }
foreach supply {VDD VSS} {
    if {![dict exists $edges "$supply M9"]} {
        puts "views: FAIL $supply has no pin on M9"
        incr failures
    }
}
if {$failures} { exit 1 }
puts "views: abstract written"
