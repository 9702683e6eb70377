# Clock tree dump for the correlation table

source [file join [file dirname [info script]] load_layout.tcl]

# Price the tree's wires as the tree step does
# Without parasitics the clock nets of the placed tree are estimated at the
# platform's clock wire, so the tree step's own setting is applied again.
if {!([info exists ::env(SPEF)] && $::env(SPEF) ne "")} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "dump: clock wires estimated on M5"
}
set_propagated_clock [all_clocks]

proc mid_arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Half perimeter of a net's pins
proc net_length {net} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        lappend xs [$pin xCenter]
        lappend ys [$pin yCenter]
    }
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}
}

# Driver instance of a net, or a port
proc net_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} { return "" }
    return [$driver getInst]
}

# Write every clock sink and tree cell
set out [open $::env(DUMP) w]
puts $out "kind\tname\tclock\tarrival\tdepth\tleaf\tleaf_length\tfanout\tx\ty"
set block [ord::get_db_block]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set depth 0
        set walk $net
        while {1} {
            set inst [net_driver $walk]
            if {$inst eq ""} break
            set input ""
            foreach term [$inst getITerms] { if {[$term isInputSignal]} { set input $term } }
            if {$input eq "" || [$input getNet] eq "NULL"} break
            incr depth
            set walk [$input getNet]
            if {$depth > 40} break
        }
        set leaf [net_driver $net]
        set leaf_name [expr {$leaf eq "" ? "port" : [$leaf getName]}]
        set kind [expr {[get_property [$pin instance] is_macro] ? "macro" : "register"}]
        lassign [[$iterm getInst] getLocation] x y
        puts $out [join [list $kind [get_full_name $pin] $clock_name [format %.2f [mid_arrival $pin]] $depth $leaf_name \
            [format %.1f [net_length $net]] [llength [$net getITerms]] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] "\t"]
    }
}

# Write the tree cells' inputs
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set inst [net_driver $net]
    if {$inst eq "" || [[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {![$term isInputSignal]} continue
        set pin [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
        if {$pin eq ""} continue
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} continue
        lassign [$inst getLocation] x y
        puts $out [join [list buffer [get_full_name $pin] [get_name [lindex $clocks 0]] [format %.2f [mid_arrival $pin]] 0 [$inst getName] \
            [format %.1f [net_length $net]] [llength [$net getITerms]] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] "\t"]
    }
}
close $out
puts "dump: wrote $::env(DUMP)"
