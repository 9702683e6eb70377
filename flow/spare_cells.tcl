# Spare cells
#
# Clusters of spare gates and flops, for a change of the metal layers alone
# after the layout is signed off. The clusters follow the data flow: each
# region below is found by a query of the placed registers whose names begin
# with the region's instance prefixes, and gets clusters in proportion to
# its registers, each at the middle of an equal share of them taken in the
# direction in which the region is longest. Detailed placement legalizes
# them with the rest.
#
# Each spare input is tied low by the cluster's own tie cell, outputs are
# left open, and no spare joins a scan chain (the chains are stitched just
# before). The gates and tie cells are kept from repair; the flops are left
# free, since a kept flop stops the tree builder, and their clock pins hang
# on the tie net, so no clock tree reaches them.

set block [ord::get_db_block]
set db [ord::get_db]

# Cells of one cluster: master, count
# The kit has no 2:1 multiplexer cell: a spare AO22 with a spare inverter on
# the select makes one.
set spare_kit {
    INVx2_ASAP7_75t_R     4
    BUFx2_ASAP7_75t_R     4
    NAND2x1_ASAP7_75t_R   4
    NOR2x1_ASAP7_75t_R    4
    AOI21x1_ASAP7_75t_R   2
    OAI21x1_ASAP7_75t_R   2
    AO22x1_ASAP7_75t_R    4
    DFFHQNx1_ASAP7_75t_R  4
}
set tie_master TIELOx1_ASAP7_75t_R

# Regions: name, instance prefixes of its registers
set spare_regions {
    packer       {u_packer.}
    tx_link      {u_tx_link.}
    replay_read  {u_tx_link.u_replay.}
    phy_tx       {u_phy_tx. u_tx_fifo.}
    phy_rx       {u_phy_rx. u_rx_fifo.}
    rx_link      {u_rx_link.}
    unpacker     {u_unpacker.}
    rx_buffer    {u_rx_buffer.}
    eject        {u_eject.}
    credit_pool  {u_credit_pool.}
    passthru     {u_passthru.}
    registers    {u_csr. u_reg_port.}
}

# About one cluster for each 500 registers, at least one a region
set registers_per_cluster 500

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 60 "spare cells: no master $name" }
    return $master
}

# Registers of a region, by prefix; a register counts for the longest
# prefix that it matches, so the replay buffer's read registers are not
# counted for the transmit link as well.
set all_prefixes {}
foreach {region prefixes} $spare_regions { lappend all_prefixes {*}$prefixes }
proc owner_prefix {name prefixes} {
    set best ""
    foreach prefix $prefixes {
        if {[string match "${prefix}*" $name] && [string length $prefix] > [string length $best]} {
            set best $prefix
        }
    }
    return $best
}

set points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set prefix [owner_prefix [$inst getName] $all_prefixes]
    if {$prefix eq ""} continue
    lassign [$inst getLocation] x y
    dict lappend points $prefix [list $x $y]
}

set core [$block getCoreArea]
set cluster_count 0
set cell_count 0
set spare_area 0.0
foreach {region prefixes} $spare_regions {
    set locations {}
    foreach prefix $prefixes {
        if {[dict exists $points $prefix]} { lappend locations {*}[dict get $points $prefix] }
    }
    if {[llength $locations] == 0} { utl::error FLW 61 "spare cells: region $region has no registers" }
    set xs [lmap p $locations { lindex $p 0 }]
    set ys [lmap p $locations { lindex $p 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $locations]
    set clusters [expr {max(1, int(round([llength $sorted] / double($registers_per_cluster))))}]
    for {set c 0} {$c < $clusters} {incr c} {
        # Middle register of this cluster's share
        set first [expr {$c * [llength $sorted] / $clusters}]
        set last [expr {($c + 1) * [llength $sorted] / $clusters - 1}]
        set share [lrange $sorted $first $last]
        set share_x [lsort -integer [lmap p $share { lindex $p 0 }]]
        set share_y [lsort -integer [lmap p $share { lindex $p 1 }]]
        set mid [expr {[llength $share] / 2}]
        set x [lindex $share_x $mid]
        set y [lindex $share_y $mid]
        set name spare_${region}_$c

        # Tie cell of the cluster and its net
        set tie [odb::dbInst_create $block [spare_master $tie_master] ${name}_tie]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block ${name}_low]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
        }
        set_dont_touch [get_cells [$tie getName]]
        set area [expr {[ord::dbu_to_microns [[$tie getMaster] getWidth]] * [ord::dbu_to_microns [[$tie getMaster] getHeight]]}]

        # Spare cells, inputs on the tie net, outputs open
        set index 0
        foreach {master_name count} $spare_kit {
            set master [spare_master $master_name]
            for {set i 0} {$i < $count} {incr i} {
                set inst [odb::dbInst_create $block $master ${name}_[incr index]]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $tie_net }
                }
                if {![$master isSequential]} { set_dont_touch [get_cells [$inst getName]] }
                set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
                incr cell_count
            }
        }
        set spare_area [expr {$spare_area + $area}]
        incr cluster_count
        puts [format "spare: %-22s at %7.2f %7.2f um, %d registers in its share" $name \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $share]]
    }
}
global_connect
puts [format "spare: %d clusters, %d spare cells and %d tie cells, %.1f um2" $cluster_count $cell_count $cluster_count $spare_area]
