# Timing model check at one corner

set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set model $::env(MODEL)
set work $::env(WORK)
# A figure passes within 2 ps of the flat timing, or within 1% of it where
# that is more.
set tolerance_ps 2.0
set tolerance_share 0.01
file mkdir $work

proc fail {message} {
    puts "models: FAIL $message"
    exit 1
}

# Read the port drivers' library and the model
puts "models: $corner model $model"
if {![file readable $model]} { fail "$model cannot be read" }
set process [dict get {slow SS typical TT fast FF} $corner]
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${process}_nldm_2*.lib*]] 0]
read_liberty $model

# Build a top that holds the model alone
# The ports keep the block's names, so that the block's constraint files
# apply to the top as they are.
set netlist [open $::env(NETLIST)]
set declarations {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
        lappend declarations [list $direction [string trim $range] $name]
    }
}
close $netlist
if {![llength $declarations]} { fail "no port declarations in $::env(NETLIST)" }
set names [lmap declaration $declarations {lindex $declaration 2}]
set wrapper [open $work/model_top_$corner.v w]
puts $wrapper "module sombor_lls_model_top ([join $names {, }]);"
foreach declaration $declarations { puts $wrapper "  [join $declaration { }];" }
puts $wrapper "  sombor_lls u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $work/model_top_$corner.v
link_design sombor_lls_model_top

# Read the clocks, drivers, loads and derates of the block
# The model's setup and hold tables carry the block's derates and its delay
# tables carry none, so the derates are set here as a top sets them.
set here [pwd]
cd $root
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "1500"}]
source constraints/grade_$grade.sdc
source constraints/clocks_func.sdc
source constraints/drivers.sdc
source constraints/loads.sdc
source constraints/derates.sdc
cd $here
set_propagated_clock [all_clocks]

# Read the flat figures
# Each sampled port has a setup and a hold row. An input keeps the arrival
# that the flat timing gave it, and an output's arrival is read against a
# zero output delay.
set rows {}
set file [open $::env(FIGURES)]
while {[gets $file line] >= 0} {
    if {[lindex $line 0] ne "port"} continue
    lappend rows [lrange $line 1 end]
}
close $file
if {![llength $rows]} { fail "no sampled ports in $::env(FIGURES)" }
foreach row $rows {
    set port [get_ports -quiet [dict get $row port]]
    if {![llength $port]} { fail "the model has no port [dict get $row port]" }
    set side [dict get {setup -max hold -min} [dict get $row check]]
    if {[dict get $row direction] eq "input"} {
        set_input_delay -clock [dict get $row clock] $side [dict get $row arrival] $port
    } else {
        set_output_delay -clock [dict get $row clock] $side 0 $port
    }
}

# Figure of a port in the model
# An input gives its latest (setup) or earliest (hold) allowed arrival, an
# output its latest or earliest change, both from the clock port's edge.
proc model_figure {row} {
    set port [get_ports [dict get $row port]]
    set input [expr {[dict get $row direction] eq "input"}]
    set from_to [expr {$input ? "-from" : "-to"}]
    set delay [dict get {setup max hold min} [dict get $row check]]
    set paths [find_timing_paths $from_to $port -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return "" }
    set path [lindex $paths 0]
    if {$input} {
        set slack [get_property $path slack]
        set arrival [dict get $row arrival]
        return [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
    }
    get_property [lindex [get_property $path points] end] arrival
}

# Same figure in the flat timing
proc flat_figure {row} {
    set slack [dict get $row slack]
    set arrival [dict get $row arrival]
    if {[dict get $row direction] eq "output"} { return $arrival }
    expr {[dict get $row check] eq "setup" ? $arrival + $slack : $arrival - $slack}
}

# Insertion delay that the model gives a clock pin
# The clock-tree tables are read from the file and interpolated at the
# given slew.
set library_file [open $model]
set library_text [read $library_file]
close $library_file

proc model_insertion {clock kind slew} {
    set text $::library_text
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} { return "" }
    set end [string first "\n    pin(" $text $start+1]
    set block [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s+cell_rise\((\w+)\) \{\s+values\("([^"]*)"\)}]
    if {![regexp $pattern $block -> template values]} { return "" }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"\)}]
    if {![regexp $pattern $text -> index]} { return "" }
    set index [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index $i-1]
    set x1 [lindex $index $i]
    set y0 [lindex $values $i-1]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Read the block's derates
# The model's delay and clock-tree tables carry none, so the top's derates
# apply to them as they do to the flat design.
set derates_file [open $root/constraints/derates.sdc]
set derates_text [read $derates_file]
close $derates_file
if {![regexp -line {^set_timing_derate -early ([0-9.]+)$} $derates_text -> early_derate] ||
    ![regexp -line {^set_timing_derate -late ([0-9.]+)$} $derates_text -> late_derate]} {
    fail "no early and late derate in constraints/derates.sdc"
}

# Compare the model with the flat timing
set table [open $work/model_check_$corner.txt w]
set failures 0
set compared 0

proc judge {interface name direction check flat figure} {
    global table corner failures compared tolerance_ps tolerance_share
    incr compared
    set difference [expr {$figure - $flat}]
    set allowed [expr {max($tolerance_ps, $tolerance_share * abs($flat))}]
    set verdict [expr {abs($difference) <= $allowed ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts $table [list $corner $interface $name $direction $check \
        [format %.1f $flat] [format %.1f $figure] [format %+.1f $difference] $verdict]
    puts [format "models: %-8s %-20s %-6s %-8s %9.1f %9.1f %+7.1f %s" \
        $interface $name $direction $check $flat $figure $difference $verdict]
}

puts [format "models: %-8s %-20s %-6s %-8s %9s %9s %7s" interface port dir check flat model diff]

# Compare each clock's insertion delay
# The clock's arrival at the model's pin plus the model's insertion delay
# at the slew there is compared with the flat arrival at the earliest and
# latest clock pin.
set trees 0
set file [open $::env(FIGURES)]
while {[gets $file line] >= 0} {
    if {[lindex $line 0] ne "tree"} continue
    set clock [lindex $line 1]
    set tree [lrange $line 2 end]
    set pin [get_pins u_block/$clock]
    foreach kind {min max} key {earliest latest} derate [list $early_derate $late_derate] {
        set insertion [model_insertion $clock $kind [get_property $pin slew_${kind}_rise]]
        if {$insertion eq ""} {
            puts "models: FAIL $clock has no ${kind}_clock_tree_path table in the model"
            incr failures
            incr compared
            continue
        }
        set arrival [expr {[get_property $pin arrival_${kind}_rise] + $insertion * $derate}]
        judge clock $clock input $key [dict get $tree $key] $arrival
    }
    incr trees
}
close $file
if {!$trees} { fail "no clock trees in $::env(FIGURES)" }

# Compare each sampled port
foreach row $rows {
    set name [dict get $row port]
    set check [dict get $row check]
    set flat [flat_figure $row]
    set figure [model_figure $row]
    if {$figure eq ""} {
        puts "models: FAIL $name has no $check arc in the model"
        puts $table [list $corner [dict get $row interface] $name [dict get $row direction] $check \
            [format %.1f $flat] none none FAIL]
        incr failures
        incr compared
        continue
    }
    judge [dict get $row interface] $name [dict get $row direction] $check $flat $figure
}
close $table

if {$failures} { fail "$failures of $compared figures at the $corner corner differ from the flat timing" }
puts "models: PASS $compared figures at the $corner corner within $tolerance_ps ps or [expr {100 * $tolerance_share}]% of the flat timing"
