# Floorplan and scan check

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/scan_util.tcl
set failures 0
set checks 0

proc result {ok name detail} {
    global failures checks
    incr checks
    if {$ok} {
        puts "check: PASS $name: $detail"
    } else {
        puts "check: FAIL $name: $detail"
        incr failures
    }
}

proc microns {value} { ord::dbu_to_microns $value }

proc box_um {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Do two boxes overlap by more than a hair
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {min($ax1, $bx1) - max($ax0, $bx0) > 0.001 && min($ay1, $by1) - max($ay0, $by0) > 0.001}
}

# Read the flow settings
set settings {}
set config [open $root/flow/config.mk]
foreach line [split [read $config] \n] {
    if {[regexp {^\s*(?:export\s+|override\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
proc setting {name} {
    global settings
    expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}
}

# Read the placed design
set def $::env(DEF)
puts "check: reading $def"
if {![file readable $def]} {
    result 0 design "$def cannot be read"
    exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} { read_lef $platform/$macro.lef }
read_def $def
set block [ord::get_db_block]
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}

# Check the outline
# The long edges run north and south, at about 1.8 to 1.
set ratio [expr {$core_width / $core_height}]
result [expr {$ratio >= 1.7 && $ratio <= 1.9}] outline \
    [format "core %.2f x %.2f um, %.2f to 1 (1.7 to 1.9, wider than tall)" $core_width $core_height $ratio]

# Check utilization
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
result [expr {$utilization >= 50.0 && $utilization <= 65.0}] utilization \
    [format "%.1f%% of the core in cells, taps and macros (50 to 65)" $utilization]
result [expr {[setting CORE_UTILIZATION] == 56}] utilization_setting \
    "CORE_UTILIZATION [setting CORE_UTILIZATION] (56)"

# Check macro orientation and placement
set turned {}
set loose {}
foreach inst $macros {
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set box [box_um [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set inside [expr {$x0 >= $core_x0 - 0.001 && $y0 >= $core_y0 - 0.001 && $x1 <= $core_x1 + 0.001 && $y1 <= $core_y1 + 0.001}]
    if {$orient ni {R0 MY}} {
        lappend turned "[$inst getName] $orient"
    }
    if {$status ni {FIRM LOCKED FIXED} || !$inside} {
        lappend loose "[$inst getName] $status [format {%.3f %.3f %.3f %.3f} {*}$box]"
    }
}
result [expr {[llength $macros] > 0 && [llength $turned] == 0}] macro_orientation \
    "[llength $macros] macros, [llength $turned] not in R0 or MY [lrange $turned 0 2]"
result [expr {[llength $loose] == 0}] macro_placement \
    "macros not fixed inside the core: [llength $loose] [lrange $loose 0 2]"

# Find the pin edge of each macro
# Every pin is on the west edge of the macro in R0, so on the east edge in MY.
proc pin_side {inst} {
    expr {[$inst getOrient] eq "MY" ? "east" : "west"}
}

# Check the keep-outs
# Rows stop 3 um to the side of a macro and 2 um above and below it, so no
# cell may stand closer.
set keep_outs {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend keep_outs [list [expr {$x0 - 3.0}] [expr {$y0 - 2.0}] [expr {$x1 + 3.0}] [expr {$y1 + 2.0}]] [$inst getName]
}
set crowded {}
set cell_boxes [lmap inst $cells { box_um [$inst getBBox] }]
foreach inst $cells box $cell_boxes {
    foreach {keep_out macro} $keep_outs {
        if {[overlap $box $keep_out]} {
            lappend crowded "[$inst getName] at $macro"
            break
        }
    }
}
result [expr {[llength $crowded] == 0}] keep_out \
    "cells within 3 um beside or 2 um above or below a macro: [llength $crowded] [lrange $crowded 0 2]"

# Check what each macro's pins face
# The 6 um in front of a pin edge is either a channel under a placement
# blockage, which no cell may enter, or open logic, where no macro stands.
set blockages [lmap blockage [$block getBlockages] { box_um [$blockage getBBox] }]
set channels {}
set blocked_pins {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[pin_side $inst] eq "west"} {
        set front [list [expr {$x0 - 6.0}] $y0 $x0 $y1]
    } else {
        set front [list $x1 $y0 [expr {$x1 + 6.0}] $y1]
    }
    set covered 0
    foreach blockage $blockages {
        if {[overlap $front $blockage]} { set covered 1 }
    }
    if {$covered} {
        lappend channels $front [$inst getName]
        continue
    }
    foreach other $macros {
        if {$other ne $inst && [overlap $front [box_um [$other getBBox]]]} {
            lappend blocked_pins "[$inst getName] faces [$other getName]"
        }
    }
}
foreach inst $cells box $cell_boxes {
    foreach {channel macro} $channels {
        if {[overlap $box $channel]} {
            lappend blocked_pins "[$inst getName] in the channel of $macro"
            break
        }
    }
}
result [expr {[llength $blocked_pins] == 0}] pin_channels \
    "[expr {[llength $channels] / 2}] macro pin edges on blocked channels, [llength $blocked_pins] faults [lrange $blocked_pins 0 1]"

# Check the pin sides
# Every port has an edge, so a new port without one fails here.
set sides {
    north {phy_tx_* phy_rx_* rst_phy_tx_n rst_phy_rx_n clk_phy_tx clk_phy_rx}
    south {ring_* rst_ring_n clk_ring clk_scan}
    west {io_in* reg_* clk_reg rst_reg_n scan_in* scan_mode scan_en}
    east {io_out* scan_out*}
}
lassign $die die_x0 die_y0 die_x1 die_y1
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr ports
    set name [$bterm getName]
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set wanted $side }
        }
    }
    set found ""
    foreach bpin [$bterm getBPins] {
        lassign [box_um [$bpin getBBox]] x0 y0 x1 y1
        if {abs($y1 - $die_y1) < 0.5} { set found north }
        if {abs($y0 - $die_y0) < 0.5} { set found south }
        if {abs($x0 - $die_x0) < 0.5} { set found west }
        if {abs($x1 - $die_x1) < 0.5} { set found east }
    }
    if {$wanted eq "" || $found ne $wanted} {
        lappend misplaced "$name on [expr {$found eq {} ? {no edge} : $found}], wanted [expr {$wanted eq {} ? {none given} : $wanted}]"
    }
}
result [expr {$ports > 0 && [llength $misplaced] == 0}] pin_sides \
    "$ports ports, [llength $misplaced] off their edge [lrange $misplaced 0 2]"

# Check the routing layers
# Signals use M1 to M7, ports included; the grid alone goes higher.
set top_layer [[[$block getTech] findLayer M7] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_layer} { lappend high [$bterm getName] }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_layer} {
            lappend high [$net getName]
            break
        }
    }
}
result [expr {[llength $high] == 0}] signal_layers "signal pins or wires above M7: [llength $high] [lrange $high 0 2]"
result [expr {[setting MIN_ROUTING_LAYER] in {M1 M2} && [setting MAX_ROUTING_LAYER] eq "M7"}] layer_settings \
    "MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER], MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER] (M1 or M2, M7)"

# Check the scan settings
result [expr {[setting SCAN_CHAINS] == 24 && [setting SCAN_CHAIN_MAX] == 1000}] scan_settings \
    "SCAN_CHAINS [setting SCAN_CHAINS], SCAN_CHAIN_MAX [setting SCAN_CHAIN_MAX] (24, 1000)"

# Follow a scan net past buffers to the scan inputs and scan_out ports it reaches
proc scan_loads {net} {
    set reached {}
    set frontier [list $net]
    for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
        set next {}
        foreach current $frontier {
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { lappend reached $bterm }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend reached $iterm
                } elseif {[is_buffer $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set frontier $next
    }
    return $reached
}

# Trace the chains
set chain_total 24
set chain_max 1000
set on_chain {}
set chain_faults {}
set lengths {}
for {set index 0} {$index < $chain_total} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend chain_faults "chain $index has no scan_in"
        continue
    }
    set net [$scan_in getNet]
    set flops {}
    set ended ""
    while {1} {
        set reached [scan_loads $net]
        if {[llength $reached] != 1} {
            set ended "branches to [llength $reached] loads"
            break
        }
        set load [lindex $reached 0]
        if {[string match *dbBTerm* $load]} {
            set ended [$load getName]
            break
        }
        set flop [$load getInst]
        if {[dict exists $on_chain [$flop getName]]} {
            set ended "loops at [$flop getName]"
            break
        }
        dict set on_chain [$flop getName] $index
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set ended "stops at [$flop getName]"
            break
        }
    }
    lappend lengths [llength $flops]
    if {$ended ne "scan_out\[$index\]"} {
        lappend chain_faults "chain $index ends at $ended"
    }
    if {[llength $flops] == 0} continue
    if {[llength $flops] > $chain_max} {
        lappend chain_faults "chain $index holds [llength $flops] flops"
    }
    set domains [lsort -unique [lmap flop $flops { flop_domain $flop }]]
    if {[llength $domains] != 1} {
        lappend chain_faults "chain $index crosses $domains"
    }
    if {[is_first_stage [lindex $flops end]]} {
        lappend chain_faults "chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
    }
    puts [format "check: chain %2d %-10s %4d flops" $index [join $domains ,] [llength $flops]]
}
set loose 0
foreach inst $cells {
    if {[is_scan_flop $inst] && ![dict exists $on_chain [$inst getName]]} { incr loose }
}
if {$loose} {
    lappend chain_faults "$loose scan flops on no chain"
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
result [expr {[llength $chain_faults] == 0}] scan_chains \
    "[dict size $on_chain] flops on $chain_total chains, longest $longest (at most $chain_max, one clock domain, no synchronizer first stage last): [llength $chain_faults] faults [lrange $chain_faults 0 3]"

puts "check: $failures of $checks checks failed"
exit [expr {$failures ? 1 : 0}]
