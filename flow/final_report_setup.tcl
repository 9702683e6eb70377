# Final report setup

# Give M8 and M9 a resistance
# The platform leaves both at zero, which stops the grid analysis of the
# final report. The values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Swap hold buffers that drive slow edges to SLVT
# Hold repair can leave a weak buffer on a long net to several memory pins:
# in run R11 a BUFx2 drove eight receive FIFO address pins with a 0.43 ns
# edge against the 0.32 ns limit. The SLVT flavour has the same footprint
# and pins, so the routed wires stay, and it took that edge to 0.30 ns with
# 49 ps of hold left. A buffer over 0.29 ns at the placement estimate is
# swapped.
estimate_parasitics -placement
set swapped 0
foreach cell [get_cells -quiet hold*] {
    set output [get_pins [get_full_name $cell]/Y]
    set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
    if {$slew <= 290.0} continue
    set inst [sta::sta_to_db_inst $cell]
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    puts [format "final: %s %s to %sSL, %.0f ps at the estimate" [$inst getName] $name $stem $slew]
    incr swapped
}
puts "final: $swapped hold buffers swapped to SLVT"
