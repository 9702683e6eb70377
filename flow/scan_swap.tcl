# Scan flop swap

# Swap each flop for its scan twin
# Synthesis uses only DFFHQNx1 to x3, whose twins SDFHx1 to x3 have the same
# D, CLK and QN pins. A master swap needs equal pins, so each flop is made
# again under its own name. SE joins scan_en now; SI is joined when the chains
# are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 10 "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    if {$twin eq "NULL"} {
        utl::error FLW 11 "no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: swapped $swapped flops for scan flops"

# Refuse flops that have no scan twin
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        utl::error FLW 12 "[$inst getName] ([$master getName]) has no scan twin"
    }
}

# Join every clock gate's test enable to scan_en
# Synthesis ties the test enable of the clock gates that it makes low, so in
# shift mode their registers would get no clock while the functional enable
# is off. Each gate whose test enable a tie cell drives takes scan_en
# instead, as the gates of the RTL do, and the tie cell goes once nothing
# else reads it.
set joined 0
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set tie_nets {}
foreach inst $gates {
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    if {$net eq "NULL"} {
        utl::error FLW 13 "clock gate [$inst getName] has an open test enable"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 14 "clock gate [$inst getName] has its test enable on [$net getName], neither scan_en nor a tie cell"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    dict set tie_nets [$net getName] $net
    incr joined
}
set ties_removed 0
dict for {name net} $tie_nets {
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [[$net getFirstOutput] getInst]
        odb::dbNet_destroy $net
        incr ties_removed
    }
}
puts "scan: $joined clock gate test enables joined to scan_en, $ties_removed tie cells removed"
