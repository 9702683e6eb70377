# Routed figures at one corner

source [file join [file dirname [info script]] load_layout.tcl]
source $root/scripts/clock_arrivals.tcl
set corner [lindex $corners 0]
set output [open $::env(FIGURES) w]
puts "figures: $corner corner of $layout"

proc record {args} {
    puts $::output [list {*}$args]
}

proc fail {message} {
    puts "figures: FAIL $message"
    exit 1
}

# Measure each clock at its unscheduled registers
set clock_mean {}
foreach clock {clk_ring clk_phy_tx clk_phy_rx clk_reg} {
    set latencies [dict values [unscheduled_latencies $clock $scheduled]]
    if {![llength $latencies]} { fail "$clock reaches no unscheduled register" }
    set mean [mean $latencies]
    dict set clock_mean $clock $mean
    set earliest [tcl::mathfunc::min {*}$latencies]
    set latest [tcl::mathfunc::max {*}$latencies]
    record clock $clock registers [llength $latencies] mean $mean earliest $earliest latest $latest
    puts [format "figures: %-10s %6d registers, mean %.1f ps, %.1f to %.1f ps" \
        $clock [llength $latencies] $mean $earliest $latest]
}

# Measure each clock tree
# The earliest and latest arrival over every clock pin of its registers and
# memories is what the timing model gives as the clock pin's insertion
# delay, on top of the arrival at the pin.
foreach clock {clk_ring clk_phy_tx clk_phy_rx clk_reg} {
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    set earliest [tcl::mathfunc::min {*}$early]
    set latest [tcl::mathfunc::max {*}$late]
    record tree $clock sinks [llength $early] earliest $earliest latest $latest
    puts [format "figures: %-10s clock pins from %.1f to %.1f ps, %d pins" $clock $earliest $latest [llength $early]]
}

# Measure each schedule group
foreach group $groups {
    set name [dict get $group group]
    set clock [dict get $group clock]
    set pins [schedule_pins [dict get $group members] $clock]
    if {![llength $pins]} { fail "group $name matches no clock pin of $clock" }
    set latencies [lmap pin $pins {pin_latency $pin}]
    set latency [mean $latencies]
    set spread [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
    record group $name clock $clock members [dict get $group members] pins [llength $pins] \
        planned [dict get $group offset] latency $latency spread $spread
    puts [format "figures: %-14s %3d pins, latency %.1f ps, offset %+.1f ps" \
        $name [llength $pins] $latency [expr {$latency - [dict get $clock_mean $clock]}]]
}

# Count hold buffers
# Repair names each buffer that it inserts hold<N>. Taps, fillers and
# macros are not standard-cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
record hold_buffers count $hold_count area $hold_area cell_area $cell_area
puts [format "figures: %d hold buffers, %.1f of %.1f um2" $hold_count $hold_area $cell_area]

# Worst path through a port
# Each result holds the port, its clock, the slack and the arrival at the
# port: the external arrival for an input, the block's own for an output.
proc port_path {port delay} {
    set direction [get_property $port direction]
    set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $from_to $port -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return {} }
    set path [lindex $paths 0]
    set points [get_property $path points]
    if {$direction eq "input"} {
        set point [lindex $points 0]
        set clock [get_name [get_property $path startpoint_clock]]
    } else {
        set point [lindex $points end]
        set clock [get_name [get_property $path endpoint_clock]]
    }
    list port [get_full_name $port] direction $direction clock $clock \
        slack [get_property $path slack] arrival [get_property $point arrival]
}

# Worst port of a set
proc worst_port {ports delay} {
    set from_to [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $from_to $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return {} }
    set path [lindex $paths 0]
    set pin [expr {$from_to eq "-from" ? [get_property $path startpoint] : [get_property $path endpoint]}]
    get_full_name $pin
}

# Sample the ports of each interface
# Fixed ports at the ends of each bus, and the worst input and output of
# each interface for setup and for hold.
set samples {
    ring {ring_ej_valid ring_ej_vc[0] ring_ej_msg[0] ring_ej_msg[575] ring_inj_credit[0]
          ring_crd_credit ring_upd_valid ring_upd_count[7] ring_ej_credit[0] ring_inj_valid
          ring_inj_msg[0] ring_inj_msg[575] ring_crd_valid ring_crd_count[63] ring_upd_credit}
    phy {phy_rx_valid phy_rx_flit[0] phy_rx_flit[639] phy_tx_valid phy_tx_flit[0] phy_tx_flit[639]}
    passthru {io_in[0] io_in[543] io_out[0] io_out[543]}
    register {reg_req reg_write reg_addr[15] reg_wdata[0] reg_ack reg_rdata[0] reg_rdata[15]}
}
set patterns {ring ring_* phy phy_* passthru io_* register reg_*}
dict for {interface ports} $samples {
    set pattern [dict get $patterns $interface]
    foreach direction {input output} {
        set all [get_ports -quiet -filter "direction == $direction" $pattern]
        if {![llength $all]} { fail "no $direction port matches $pattern" }
        foreach delay {max min} {
            set worst [worst_port $all $delay]
            if {$worst eq ""} { fail "no $delay path through the $direction ports $pattern" }
            if {$worst ni $ports} { lappend ports $worst }
        }
    }
    foreach name $ports {
        set port [get_ports -quiet $name]
        if {![llength $port]} { fail "no port $name" }
        foreach delay {max min} check {setup hold} {
            set found [port_path $port $delay]
            if {![llength $found]} { fail "no $check path through $name" }
            record port interface $interface check $check {*}$found
        }
    }
    puts "figures: [llength $ports] $interface ports sampled"
}

close $output
puts "figures: $corner corner written to $::env(FIGURES)"
