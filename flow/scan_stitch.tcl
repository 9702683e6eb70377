# Scan chain stitching

source [file join [file dirname [info script]] scan_util.tcl]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set chain_max $::env(SCAN_CHAIN_MAX)

# Group the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set domain [flop_domain $inst]
    if {![string match clk_* $domain]} {
        utl::error FLW 20 "[$inst getName] has no clock domain ($domain)"
    }
    dict lappend domains $domain $inst
}
dict for {domain flops} $domains {
    puts [format "scan: %-10s %6d flops" $domain [llength $flops]]
}

# Share the chains among the domains
# Every domain gets enough chains to stay within the limit, and the rest go
# to whichever domain has the longest chains.
set shares {}
dict for {domain flops} $domains {
    dict set shares $domain [expr {max(1, int(ceil([llength $flops] / double($chain_max))))}]
}
while {[tcl::mathop::+ {*}[dict values $shares]] < $chain_count} {
    set longest ""
    set length 0
    dict for {domain share} $shares {
        set per_chain [expr {[llength [dict get $domains $domain]] / double($share)}]
        if {$per_chain > $length} { set longest $domain; set length $per_chain }
    }
    dict incr shares $longest
}

# Trim the largest domain when the chains run out
# Its chains are filled to the limit and the flops left over stay unstitched,
# so that placement can still be judged. The overflow is reported here and
# fails the floorplan check.
set overflow 0
while {[tcl::mathop::+ {*}[dict values $shares]] > $chain_count} {
    set largest ""
    dict for {domain share} $shares {
        if {$largest eq "" || $share > [dict get $shares $largest]} { set largest $domain }
    }
    dict incr shares $largest -1
}
dict for {domain share} $shares {
    set excess [expr {[llength [dict get $domains $domain]] - $share * $chain_max}]
    if {$excess > 0} {
        utl::warn FLW 21 "$domain needs [expr {$share + ($excess + $chain_max - 1) / $chain_max}] chains of $chain_max but gets $share, so $excess flops stay unstitched"
        incr overflow $excess
    }
}

# Split a domain into runs
# A gated branch of the tree ends tens of ps apart from the free one, and
# every step of a chain between the two needs hold buffers. The flops of
# each clock gate therefore stay together as one run, and every flop on the
# domain's largest net, the free branch, is a run of its own.
proc flop_runs {flops} {
    set groups {}
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set free ""
    dict for {net members} $groups {
        if {$free eq "" || [llength $members] > [llength [dict get $groups $free]]} { set free $net }
    }
    set runs {}
    dict for {net members} $groups {
        if {$net eq $free} {
            foreach inst $members { lappend runs [list $inst] }
        } else {
            lappend runs $members
        }
    }
    return $runs
}

proc run_centre {run} {
    set x 0
    set y 0
    foreach inst $run {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    list [expr {$x / [llength $run]}] [expr {$y / [llength $run]}]
}

# Order a band from west to east
# The runs go in columns 5 um wide, up and down by turns, and so do the flops
# within each run.
proc column_order {items} {
    set column [ord::microns_to_dbu 5.0]
    set keyed {}
    foreach item $items {
        lassign $item x y
        set strip [expr {$x / $column}]
        lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] [lindex $item 2]]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc order_band {runs} {
    set items {}
    foreach run $runs {
        set flops [column_order [lmap inst $run { list {*}[$inst getLocation] $inst }]]
        lappend items [list {*}[run_centre $run] $flops]
    }
    concat {*}[column_order $items]
}

# Cut a domain into bands, one a chain
# The scan inputs are on the west edge and the scan outputs on the east
# edge, so each chain runs from west to east along a band of its own. The
# runs are taken from south to north and cut into equal bands, and a run
# that a cut splits goes on in the next band.
proc west_to_east_chains {flops share} {
    set keyed {}
    foreach run [flop_runs $flops] {
        lappend keyed [list [lindex [run_centre $run] 1] $run]
    }
    set sequence {}
    set owner {}
    set index 0
    foreach entry [lsort -integer -index 0 $keyed] {
        foreach inst [lindex $entry 1] {
            lappend sequence $inst
            lappend owner $index
        }
        incr index
    }
    set total [llength $sequence]
    set chains {}
    for {set part 0} {$part < $share} {incr part} {
        set first [expr {$part * $total / $share}]
        set last [expr {($part + 1) * $total / $share - 1}]
        set runs {}
        set current {}
        set previous -1
        foreach inst [lrange $sequence $first $last] run [lrange $owner $first $last] {
            if {$run != $previous && [llength $current]} {
                lappend runs $current
                set current {}
            }
            lappend current $inst
            set previous $run
        }
        if {[llength $current]} { lappend runs $current }
        lappend chains [order_band $runs]
    }
    return $chains
}

# Move a synchronizer first stage away from the end of a chain
proc settle_tail {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $chain $index]
        if {![is_first_stage $inst]} {
            return [concat [lreplace $chain $index $index] [list $inst]]
        }
    }
    utl::error FLW 22 "a chain holds only synchronizer first stages"
}

# Cut the chains
# A chain over the limit keeps its first flops, and the rest stay unstitched.
set chains {}
dict for {domain flops} $domains {
    foreach chain [west_to_east_chains $flops [dict get $shares $domain]] {
        set chain [lrange $chain 0 [expr {$chain_max - 1}]]
        lappend chains [list $domain [settle_tail $chain]]
    }
}
if {[llength $chains] != $chain_count} {
    utl::error FLW 24 "[llength $chains] chains cut for $chain_count scan ports"
}

# Give each chain the scan port nearest its first flop
# Chains and scan inputs are both taken from south to north.
proc first_y {entry} { lindex [[lindex $entry 1 0] getLocation] 1 }
set chains [lsort -command {apply {{a b} { expr {[first_y $a] - [first_y $b]} }}} $chains]
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} {
        utl::error FLW 23 "scan port $index is missing"
    }
    lappend ports [list $index [[$bterm getBBox] yMin]]
}
set port_order [lmap entry [lsort -integer -index 1 $ports] { lindex $entry 0 }]

# Join a chain's output to scan_out, past its port buffer if there is one
proc drive_port {bterm net} {
    set old [$bterm getNet]
    set driver [expr {$old eq "NULL" ? "NULL" : [net_driver $old]}]
    if {$driver ne "NULL" && [string match *dbITerm* $driver] && [is_buffer [$driver getInst]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $net
        return
    }
    # No port buffer is left where synthesis tied the output low, so the
    # port gets one of its own, placed at the chain's last flop; the flop's
    # output net also feeds its logic, and every port needs a buffer.
    set block [ord::get_db_block]
    set source [net_driver $net]
    set base [string map {[ _ ] ""} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "${base}_buffer"]
    lassign [[$source getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "${base}_port"]
    [$buffer findITerm Y] connect $port_net
    $bterm disconnect
    $bterm connect $port_net
    if {$driver ne "NULL" && [string match *dbITerm* $driver] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [$driver getInst]
    }
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
}

# Stitch the chains
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach entry $chains index $port_order {
    lassign $entry domain chain
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        utl::error FLW 23 "scan port $index is missing"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    set net [past_buffers $net]
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $qn connect $net
        }
    }
    drive_port $scan_out $net
    puts $report [format "%2d %-10s %4d %s -> %s" $index $domain [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    lassign [[lindex $chain 0] getLocation] first_x first_y
    lassign [[lindex $chain end] getLocation] last_x last_y
    puts [format "scan: chain %2d %-10s %4d flops from (%.1f, %.1f) to (%.1f, %.1f) um" $index $domain [llength $chain] \
        [ord::dbu_to_microns $first_x] [ord::dbu_to_microns $first_y] [ord::dbu_to_microns $last_x] [ord::dbu_to_microns $last_y]]
}
puts $report "unstitched $overflow"
close $report
puts "scan: $overflow flops left unstitched"
