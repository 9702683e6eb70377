# Protocol-error count ECO on the released layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set block [ord::get_db_block]
set logic_dir $::env(ECO_LOGIC)
puts "eco: start [ord::get_db_block] from $::env(ECO_START).odb, logic from $logic_dir"

proc um {dbu} { ord::dbu_to_microns $dbu }

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Index the registers by their RTL names
# Synthesis appends the register's kind to the name ($_DFF_P_ and others),
# and the database escapes the brackets of an index.
set registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
        dict set registers $register $inst
    }
}
puts "eco: [dict size $registers] registers indexed"

proc register {name} {
    global registers
    if {![dict exists $registers $name]} { error "eco: no register $name" }
    dict get $registers $name
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is unconnected" }
    return $net
}

proc inverted_output {name} { pin_net [register $name] QN }

# Find an input port's net
# The ring ports' input buffers are the layout's weakest hold buffers, so the
# new logic takes the port itself, which the ring's buffer drives, through a
# spare buffer of its own: a port may meet buffers alone.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    return [$bterm getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Find a net of a buffer tree near a point
# Returns the net of the tree from start, through buffers, whose driver lies
# nearest the point.
proc tree_net {start point} {
    set frontier [list $start]
    set best ""
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        set d [distance [inst_centre [net_driver $net]] $point]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend frontier [pin_net $inst Y]
            }
        }
    }
    puts "eco: [$start getName] taken as [$best getName], driven [format %.1f [um $best_distance]] um from the point"
    return $best
}

# Find the count's keep term and the ring's inverted reset near a point
# The released count clears in reset and in the cycle after a write of
# STATUS_ERRORS. Synthesis forms that term once, as an AND2 of the inverted
# reset and the write register's inverted output, and buffers it to the four
# counts.
proc keep_gate {} {
    set clear [inverted_output u_csr.write_errors_q]
    set found {}
    foreach iterm [$clear getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match AND2* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "eco: expected one AND2 on the clear register, found [llength $found]" }
    return [lindex $found 0]
}

proc keep_net {point} { tree_net [pin_net [keep_gate] Y] $point }

proc not_reset_net {point} {
    set gate [keep_gate]
    set clear [inverted_output u_csr.write_errors_q]
    foreach pin {A B} {
        if {[pin_net $gate $pin] ne $clear} { return [tree_net [pin_net $gate $pin] $point] }
    }
    error "eco: the keep gate has no reset input"
}

# Follow a net back through buffers to the gate that drives it
proc logic_driver {net} {
    set inst [net_driver $net]
    while {$inst ne "" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set inst [net_driver [pin_net $inst A]]
    }
    return $inst
}

# Port that a net comes from, through buffers
proc source_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set inst [net_driver $net]
        if {$inst eq "" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return "" }
        set net [pin_net $inst A]
    }
}

# Collect the free spare cells
# A free spare has every input on its cluster's tie net.
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_.*)_([0-9]+)$} $name -> cluster index]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne "${cluster}_low"} { set free 0 }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set free 0 }
    }
    if {$free} {
        dict lappend spares [[$inst getMaster] getName] $inst
    }
}
puts "eco: [tcl::mathop::+ {*}[lmap list [dict values $spares] { llength $list }]] free spare cells"

# Centre of a spare cluster
proc cluster_centre {cluster} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ${cluster}_* [$inst getName]]} continue
        lassign [inst_centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} { error "eco: no cluster $cluster" }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Take the free spare of a master nearest a point
set used {}
proc take_spare {master point} {
    global spares used
    set best ""
    foreach inst [dict get $spares $master] {
        if {[dict exists $used $inst]} continue
        set d [distance [inst_centre $inst] $point]
        if {$best eq "" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} { error "eco: no free spare $master left" }
    dict set used $best 1
    return $best
}

# Move a spare input from its tie net to a net
# Spare gates are kept from repair by dont_touch, which also bars a change
# of their pins, so it is lifted around each change.
proc join_input {inst pin net} {
    set iterm [$inst findITerm $pin]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

proc join_output {inst pin net} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    $inst setDoNotTouch $kept
}

proc make_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "eco: net $name exists" }
    return $net
}

# Read a mapped block of the patched logic
# Returns the cells as {master name {pin net ...}}, ports as {name direction}.
proc read_logic {module} {
    global logic_dir
    set channel [open $logic_dir/$module.v]
    set text [read $channel]
    close $channel
    set cells {}
    set ports {}
    foreach statement [split $text ";"] {
        set statement [string trim [regsub {/\*.*?\*/} $statement ""]]
        if {$statement eq "" || [string match "module *" $statement] || $statement eq "endmodule"} continue
        if {[regexp {^(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)$} $statement -> direction range name]} {
            if {$range eq ""} {
                lappend ports $name $direction
            } else {
                regexp {\[(\d+):(\d+)\]} $range -> high low
                for {set bit $low} {$bit <= $high} {incr bit} { lappend ports "$name\[$bit\]" $direction }
            }
            continue
        }
        if {[regexp {^wire\s} $statement]} continue
        if {[regexp {^(\w+_ASAP7_75t_R)\s+(\S+)\s*\((.*)\)$} $statement -> master name body]} {
            set pins {}
            foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
                lappend pins $pin [string map {" " ""} $net]
            }
            lappend cells [list $master $name $pins]
            continue
        }
        error "eco: $module: cannot read '$statement'"
    }
    list $cells $ports
}

# Build a mapped block from the spares nearest a point
# inputs maps the block's input ports to nets of the layout, outputs its
# output ports to new net names. Returns the output nets.
proc build_logic {module point inputs outputs} {
    lassign [read_logic $module] cells ports
    dict for {port direction} $ports {
        if {$direction eq "input" && ![dict exists $inputs $port]} { error "eco: $module input $port has no net" }
        if {$direction eq "output" && ![dict exists $outputs $port]} { error "eco: $module output $port has no net" }
    }

    # Nets of the block
    set nets $inputs
    set made {}
    dict for {port name} $outputs {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} { set net [make_net $name] }
        dict set nets $port $net
        dict set made $port $net
    }
    foreach cell $cells {
        lassign $cell master name pins
        foreach {pin net} $pins {
            if {![dict exists $nets $net]} { dict set nets $net [make_net eco_${module}_[string trim $net _]] }
        }
    }

    # Join a spare for each cell
    set placed {}
    foreach cell $cells {
        lassign $cell master name pins
        set inst [take_spare $master $point]
        foreach {pin net} $pins {
            set iterm [$inst findITerm $pin]
            if {[$iterm isOutputSignal]} {
                join_output $inst $pin [dict get $nets $net]
            } else {
                join_input $inst $pin [dict get $nets $net]
            }
        }
        dict incr placed [regsub {_[0-9]+$} [$inst getName] ""]
        lappend ::eco_cells [list $module $name [$inst getName] $master]
    }
    puts "eco: $module [llength $cells] cells near [format {%.1f %.1f} [um [lindex $point 0]] [um [lindex $point 1]]] um: [join [lmap {cluster count} $placed { format {%s %d} $cluster $count }] {, }]"
    return $made
}
set eco_cells {}

# Clock leaves of the ring clock
# The count registers load on the free-running ring clock. Its leaf nets
# share the root's name; a gated clock's leaves carry their gate's.
set ring_leaf [pin_net [register {u_csr.protocol_count_q[0]}] CLK]
if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$ring_leaf getName] -> ring_root]} {
    error "eco: [$ring_leaf getName] is not a clock leaf"
}
puts "eco: ring clock leaves end in $ring_root"

# Find a link of a scan chain for a new register
# The link joins two scan flops of one ring-clock leaf, the second's scan
# input on the first's output alone, nearest the point. The new register
# takes the same leaf, so the shift path gains no skew.
set links_taken {}
proc chain_link {point} {
    global ring_root links_taken
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[dict exists $links_taken $inst]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {![string match "clknet_leaf_*_$ring_root" [$clock getName]]} continue
        set d [distance [inst_centre $inst] $point]
        if {$best ne "" && $d >= $best_distance} continue
        set scan_net [[$inst findITerm SI] getNet]
        set drivers [lmap iterm [$scan_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {[llength $drivers] != 1} continue
        set previous [[lindex $drivers 0] getInst]
        if {![string match SDFH* [[$previous getMaster] getName]]} continue
        if {[[$previous findITerm CLK] getNet] ne $clock} continue
        set best $inst
        set best_distance $d
    }
    if {$best eq ""} { error "eco: no chain link near the point" }
    dict set links_taken $best 1
    return $best
}

# Put a spare flop into use as a register
# The flop's D takes a spare AO22 as the scan multiplexer: the function
# when scan_en is low, the chain when high. Its clock is the chain link's
# leaf, and it joins the chain between the link's two flops. Returns the
# flop's inverted output.
set scan_enable_inverters {}
proc build_register {name point function {output ""}} {
    global scan_enable_inverters
    set flop [take_spare DFFHQNx1_ASAP7_75t_R $point]
    set next [chain_link [inst_centre $flop]]
    set scan_enable [pin_net $next SE]
    set scan_in [pin_net $next SI]
    set clock [pin_net $next CLK]
    set cluster [regsub {_[0-9]+$} [$flop getName] ""]

    # Scan enable, inverted once a cluster
    if {![dict exists $scan_enable_inverters $cluster]} {
        set inverter [take_spare INVx2_ASAP7_75t_R [inst_centre $flop]]
        join_input $inverter A $scan_enable
        set shift_n [make_net eco_${cluster}_shift_n]
        join_output $inverter Y $shift_n
        dict set scan_enable_inverters $cluster [list $inverter $scan_enable $shift_n]
    }
    lassign [dict get $scan_enable_inverters $cluster] inverter inverter_enable shift_n
    if {$inverter_enable ne $scan_enable} {
        # The link's enable may be another buffer of the scan_en tree; both carry scan_en.
        set scan_enable $inverter_enable
    }

    # Scan multiplexer
    set mux [take_spare AO22x1_ASAP7_75t_R [inst_centre $flop]]
    set mux_net [make_net eco_${name}_d]
    join_input $mux A1 $function
    join_input $mux A2 $shift_n
    join_input $mux B1 $scan_in
    join_input $mux B2 $scan_enable
    join_output $mux Y $mux_net

    # Flop and chain
    if {$output eq ""} { set output [make_net eco_${name}_n] }
    join_input $flop D $mux_net
    join_input $flop CLK $clock
    join_output $flop QN $output
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $output
    puts "eco: register $name is [$flop getName] ([format {%.1f %.1f} {*}[lmap v [inst_centre $flop] { um $v }]] um), chain before [$next getName], mux [$mux getName]"
    lappend ::eco_cells [list register $name [$flop getName] DFFHQNx1_ASAP7_75t_R] [list register ${name}_mux [$mux getName] AO22x1_ASAP7_75t_R]
    lappend ::eco_registers [list $name [$flop getName] [$next getName]]
    return $output
}
set eco_registers {}

# Drive a net from a spare buffer near a point
proc build_buffer {name point net} {
    set buffer [take_spare BUFx2_ASAP7_75t_R $point]
    set output [make_net eco_${name}_drive]
    join_input $buffer A $net
    join_output $buffer Y $output
    lappend ::eco_cells [list drive $name [$buffer getName] BUFx2_ASAP7_75t_R]
    return $output
}

# Start the incremental global route
global_route -start_incremental

# Split the eject port's error register
# Its AO33 ORs the eject term and the update term. Both terms of the gate
# are joined to the eject term's nets, so that the register flags ejects on
# a VC at or above NUM_VC alone; a spare register takes the update term from
# the ports.
set edge_home [cluster_centre spare_credit_pool_0]
set eject_gate [logic_driver [pin_net [register u_eject.protocol_error] D]]
if {![string match AO33* [[$eject_gate getMaster] getName]]} { error "eco: the eject error register is not driven by an AO33" }
set update_group ""
foreach group {A B} {
    foreach bit {1 2 3} {
        if {[string match ring_upd_* [source_port [pin_net $eject_gate $group$bit]]]} { set update_group $group }
    }
}
if {$update_group eq ""} { error "eco: no update term on [$eject_gate getName]" }
set eject_group [expr {$update_group eq "A" ? "B" : "A"}]
foreach bit {1 2 3} {
    set iterm [$eject_gate findITerm $update_group$bit]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [pin_net $eject_gate $eject_group$bit]
    puts "eco: [$eject_gate getName]/$update_group$bit from [$old getName] to [[$iterm getNet] getName]"
}
set eject_update [build_logic eco_eject_update $edge_home [dict create \
    ring_upd_valid [build_buffer ring_upd_valid $edge_home [port_net ring_upd_valid]] \
    ring_upd_vc_3 [build_buffer ring_upd_vc_3 $edge_home [port_net {ring_upd_vc[3]}]] \
    not_reset [not_reset_net $edge_home]] \
    [dict create error eco_eject_update]]
set eject_update_n [build_register eject_update $edge_home [build_buffer eject_update_hold $edge_home [dict get $eject_update error]]]

# Split the packer's error register
# The register loads NOR(reset, OA211(A1, A2, B, C)): A1 or A2 is high
# unless a pool update finds its queue full, and B and C are both high
# unless an eject finds its VC full. A1 is joined to C's net, which leaves
# B and C alone, and a spare register takes the update term.
set packer_gate [logic_driver [pin_net [register u_packer.protocol_error] D]]
set terms ""
foreach iterm [$packer_gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "" && [string match OA211* [[$driver getMaster] getName]]} { set terms $driver }
}
if {$terms eq ""} { error "eco: the packer's error register has no OA211 term" }
if {[pin_net $terms A2] ne [inverted_output u_eject.upd_valid]} { error "eco: [$terms getName]/A2 is not the update valid" }
set update_ok_a [pin_net $terms A1]
set update_ok_b [pin_net $terms A2]
set iterm [$terms findITerm A1]
$iterm disconnect
$iterm connect [pin_net $terms C]
puts "eco: [$terms getName]/A1 from [$update_ok_a getName] to [[$iterm getNet] getName]"
set packer_update [build_logic eco_packer_update $edge_home [dict create \
    update_ok_a $update_ok_a \
    update_ok_b $update_ok_b \
    not_reset [not_reset_net $edge_home]] \
    [dict create error eco_packer_update]]
set packer_update_n [build_register packer_update $edge_home [dict get $packer_update error]]

# Register a block's outputs, then build the block
# The flops and their scan multiplexers take the spares nearest the point
# first, and the block's gates fill in around them. outputs names the nets
# of the registers' inverted outputs, made beforehand where a loop or a
# later stage needs them. Returns those nets by bit.
proc build_stage {module point inputs name width port {outputs {}}} {
    set logic_outputs {}
    set registered {}
    for {set bit 0} {$bit < $width} {incr bit} {
        set net [make_net eco_${name}_d_$bit]
        dict set logic_outputs [expr {$width > 1 ? "$port\[$bit\]" : $port}] [$net getName]
        set output [expr {[dict exists $outputs $bit] ? [dict get $outputs $bit] : ""}]
        dict set registered $bit [build_register ${name}_$bit $point $net $output]
    }
    build_logic $module $point $inputs $logic_outputs
    return $registered
}

proc make_nets {name width} {
    set nets {}
    for {set bit 0} {$bit < $width} {incr bit} { dict set nets $bit [make_net eco_${name}_$bit] }
    return $nets
}

proc bus_inputs {port nets} {
    set inputs {}
    dict for {bit net} $nets { dict set inputs "$port\[$bit\]" $net }
    return $inputs
}

# Nets between the stages
foreach {name width} {edge_late_n 4 far_late_n 2 new_n 4 low_n 4 high_n 4 carry_n 1 full_n 1 edge_drive 4 far_drive 2} {
    set stage_nets($name) [make_nets $name $width]
}

# Running total, as two nibbles and a carry
# Its loops hold the longest paths, so they take the packer's clusters
# first, nearest the register block. The stages after the edge clusters
# follow around them.
set total_home [cluster_centre spare_packer_8]
set keep [keep_net $total_home]
set low_inputs [dict merge [dict create keep $keep] [bus_inputs low_n $stage_nets(low_n)] [bus_inputs new_n $stage_nets(new_n)]]
set high_inputs [dict merge [dict create keep $keep carry_n [dict get $stage_nets(carry_n) 0] full_n [dict get $stage_nets(full_n) 0]] \
    [bus_inputs high_n $stage_nets(high_n)]]
foreach {name function} {
    low_0 eco_low_next_0 low_1 eco_low_next_1 low_2 eco_low_next_2 low_3 eco_low_next_3 carry_0 eco_carry_next
    high_0 eco_high_next_0 high_1 eco_high_next_1 high_2 eco_high_next_2 high_3 eco_high_next_3 full_0 eco_full_next
} {
    lassign [split $name _] kind bit
    build_register $name $total_home [make_net $function] [dict get $stage_nets(${kind}_n) $bit]
}
build_logic eco_low $total_home $low_inputs [dict create {low_next[0]} eco_low_next_0 {low_next[1]} eco_low_next_1 \
    {low_next[2]} eco_low_next_2 {low_next[3]} eco_low_next_3 carry_next eco_carry_next]
build_logic eco_high $total_home $high_inputs [dict create {high_next[0]} eco_high_next_0 {high_next[1]} eco_high_next_1 \
    {high_next[2]} eco_high_next_2 {high_next[3]} eco_high_next_3 full_next eco_full_next]

# Errors of a cycle, from copies of the partial sums
set new_home [cluster_centre spare_packer_5]
build_stage eco_new_sum $new_home [dict merge [bus_inputs edge_n $stage_nets(edge_late_n)] [bus_inputs far_n $stage_nets(far_late_n)]] \
    new 4 sum $stage_nets(new_n)
dict for {bit net} $stage_nets(edge_late_n) {
    build_register edge_late_$bit $new_home [dict get $stage_nets(edge_drive) $bit] $net
}
dict for {bit net} $stage_nets(far_late_n) {
    build_register far_late_$bit $new_home [dict get $stage_nets(far_drive) $bit] $net
}

# Saturated total, and the register's copy
# Inverters beside the saturated total drive the 60 um to the register block.
set shown_home [cluster_centre spare_packer_3]
set shown_inputs [dict merge [bus_inputs low_n $stage_nets(low_n)] [bus_inputs high_n $stage_nets(high_n)] \
    [dict create carry_n [dict get $stage_nets(carry_n) 0] full_n [dict get $stage_nets(full_n) 0]]]
set shown [build_stage eco_shown $shown_home $shown_inputs shown 8 count_next]
set copy_outputs {}
for {set bit 0} {$bit < 8} {incr bit} { dict set copy_outputs "count_next\[$bit\]" eco_count_next_$bit }
set count_next [build_logic eco_count_copy $shown_home [bus_inputs shown_n $shown] $copy_outputs]

# Two sums of three edge bits, driven to the packer's clusters
# Inverters beside the edge clusters drive the 120 um.
set edge [build_stage eco_edge_groups $edge_home [dict create \
    eject_error_n [inverted_output u_eject.protocol_error] \
    eject_update_n $eject_update_n \
    packer_error_n [inverted_output u_packer.protocol_error] \
    packer_update_n $packer_update_n \
    rx_link_error_n [inverted_output u_rx_link.protocol_error] \
    rx_buffer_error_n [inverted_output u_rx_buffer.protocol_error]] edge 4 sums]
build_logic eco_drive4 $edge_home [bus_inputs value_n $edge] \
    [dict create {value[0]} eco_edge_drive_0 {value[1]} eco_edge_drive_1 {value[2]} eco_edge_drive_2 {value[3]} eco_edge_drive_3]

# Sum of the far bits, driven to the packer's clusters
# The cluster lies between the two units, and its inverters drive the 150 um.
set far_home [cluster_centre spare_tx_link_2]
set far [build_stage eco_far_sum $far_home [dict create \
    tx_link_error_n [inverted_output u_tx_link.u_replay.protocol_error] \
    unpacker_error_n [inverted_output u_unpacker.protocol_error]] far 2 sum]
build_logic eco_drive2 $far_home [bus_inputs value_n $far] [dict create {value[0]} eco_far_drive_0 {value[1]} eco_far_drive_1]

# Move the count registers' D pins to the new logic
for {set bit 0} {$bit < 8} {incr bit} {
    set iterm [[register "u_csr.protocol_count_q\[$bit\]"] findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $count_next "count_next\[$bit\]"]
    puts "eco: u_csr.protocol_count_q\[$bit\]/D from [$old getName] to eco_count_next_$bit"
}

# Route the changed nets
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt
check_antennas

# Record the spares in use
set table [open $::env(RESULTS_DIR)/eco_cells.txt w]
puts $table "# block cell spare master"
foreach cell $eco_cells { puts $table [join $cell " "] }
close $table
puts "eco: [llength $eco_cells] spare cells in use, listed in $::env(RESULTS_DIR)/eco_cells.txt"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_START).sdc $::env(RESULTS_DIR)/6_1_fill.sdc
