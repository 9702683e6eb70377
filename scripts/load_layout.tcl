# Layout session for the checks

set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
set layout $::env(LAYOUT)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "1500"}]

# Find the constraints of the grade and mode
# The layout's own constraints belong to the 1.5 GHz grade alone.
if {$mode eq "flow"} {
    set mode_sdc constraints/sombor_lls_flow.sdc
} elseif {$grade eq "1410"} {
    set mode_sdc constraints/sombor_lls_$mode.sdc
} elseif {$grade eq "1500"} {
    set mode_sdc constraints/sombor_lls_1500_$mode.sdc
} else {
    puts "layout: FAIL no grade $grade (1410 or 1500)"
    exit 1
}

puts "layout: reading $layout"
if {![file readable $layout]} {
    puts "layout: FAIL $layout cannot be read"
    exit 1
}

# Read the kit
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] { read_lef $lef }
foreach macro $macros { read_lef $platform/lef/$macro.lef }

# Read each corner's Liberty
# Both corners take the macros' typical views, as the flow does. Checks of
# the cells alone set layout_only and skip timing.
if {![info exists layout_only]} { define_corners {*}$corners }
foreach corner [expr {[info exists layout_only] ? {} : $corners}] {
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]] 0]
        }
    }
    foreach macro $macros { read_liberty -corner $corner $platform/lib/NLDM/$macro.lib }
}

# Read the design
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_def $layout
}
set block [ord::get_db_block]
if {[info exists layout_only]} return

# Read parasitics
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    foreach corner $corners { read_spef -corner $corner $::env(SPEF) }
    puts "layout: parasitics from $::env(SPEF)"
} else {
    estimate_parasitics -placement
    puts "layout: parasitics estimated from placement"
}

# Read the constraints of the mode
# The SDC names its parts from the project root. Port delays count from the
# mean arrival once a tree is seen.
set ::clock_tree_built [expr {[llength [get_nets -quiet clknet_*]] > 0}]
set here [pwd]
cd $root
puts "layout: constraints from $mode_sdc"
source $mode_sdc
cd $here
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    puts "layout: extra constraints from $::env(EXTRA_SDC)"
    source $::env(EXTRA_SDC)
}
