# Integration tables page

set corners {slow typical fast}
set clocks {clk_ring clk_phy_tx clk_phy_rx clk_reg}
set interfaces {ring phy passthru register}

proc fail {message} {
    puts "integration: FAIL $message"
    exit 1
}

# Check the inputs from the environment
foreach name {FIGURES_DIR PIN_TABLE RTL_TOP LLS_NUM_VC PORT_CONSTRAINTS LAYOUT_RUN LAYOUT_COMMIT CHECKOUT_COMMIT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}

# Read a whole file
proc read_text {path what} {
    if {![file readable $path]} { fail "no $what ($path)" }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Check that a record holds every field named
proc need {record fields where} {
    foreach field $fields {
        if {[catch {dict get $record $field} value]} { fail "$where has no $field" }
        if {$field in {mean earliest latest slack arrival} && ![string is double -strict $value]} { fail "$where has no number for $field" }
    }
}

# Read the figures of each corner
set figures {}
set ports {}
foreach corner $corners {
    set path [file join $::env(FIGURES_DIR) $corner.txt]
    set number 0
    foreach line [split [read_text $path "figures for the $corner corner"] \n] {
        incr number
        if {[string trim $line] eq ""} continue
        if {[catch {llength $line}]} { fail "$path:$number is not a record" }
        set record [lrange $line 1 end]
        switch [lindex $line 0] {
            clock {
                set record [lrange $line 2 end]
                need $record {mean earliest latest} $path:$number
                dict set figures $corner clock [lindex $line 1] $record
            }
            tree {
                set record [lrange $line 2 end]
                need $record {earliest latest} $path:$number
                dict set figures $corner tree [lindex $line 1] $record
            }
            port {
                need $record {interface check port direction clock slack arrival} $path:$number
                dict lappend ports $corner $record
            }
            group - hold_buffers {}
            default { fail "$path:$number holds an unknown record [lindex $line 0]" }
        }
    }
    foreach clock $clocks {
        if {![dict exists $figures $corner clock $clock]} { fail "clock $clock has no mean arrival at the $corner corner" }
        if {![dict exists $figures $corner tree $clock]} { fail "clock $clock has no tree at the $corner corner" }
    }
    puts "integration: $corner corner read from $path"
}

# Find the worst figures of each interface
# The narrowest input window and the widest output window stand for the
# interface, as on the measured results page.
set extremes {}
set sampled {}
foreach corner $corners {
    set rows {}
    if {[dict exists $ports $corner]} { set rows [dict get $ports $corner] }
    foreach row $rows {
        set key [list [dict get $row interface] [dict get $row direction]]
        set check [dict get $row check]
        set slack [dict get $row slack]
        set arrival [dict get $row arrival]
        set side [expr {$check eq "setup" ? "latest" : "earliest"}]
        if {[dict get $row direction] eq "input"} {
            set time [expr {$check eq "setup" ? $arrival + $slack : $arrival - $slack}]
            set pick [expr {$side eq "latest" ? "min" : "max"}]
        } else {
            set time $arrival
            set pick [expr {$side eq "latest" ? "max" : "min"}]
        }
        foreach {name value function} [list $side $time $pick $check $slack min] {
            if {[dict exists $extremes $corner $key $name]} {
                set value [tcl::mathfunc::$function $value [dict get $extremes $corner $key $name]]
            }
            dict set extremes $corner $key $name $value
        }
        dict set extremes $corner $key clocks [dict get $row clock] 1
        dict set sampled $key [dict get $row port] 1
    }
    foreach interface $interfaces {
        foreach direction {input output} {
            set key [list $interface $direction]
            if {![dict exists $extremes $corner $key]} { fail "no $interface $direction ports at the $corner corner" }
            foreach name {setup hold} {
                if {![dict exists $extremes $corner $key $name]} { fail "$interface $direction ports have no $name figure at the $corner corner" }
            }
            set port_clocks [dict keys [dict get $extremes $corner $key clocks]]
            if {[llength $port_clocks] != 1} { fail "$interface $direction ports are timed on [join $port_clocks { and }] at the $corner corner" }
        }
    }
}
puts "integration: every interface timed at every corner"

# Read the port budgets from the functional constraints
# The constraints run in an interpreter of their own, in which a port query
# returns its patterns and the sign-off helper is not sourced, so that each
# -max delay can be matched to a port name.
set budgets {}
proc record_delay {direction args} {
    global budgets
    set index [lsearch -exact $args -max]
    if {$index < 0} return
    dict lappend budgets $direction [list [lindex $args $index+1] [lindex $args end]]
}
set reader [interp create]
$reader eval {
    proc source {path} {}
    proc get_ports {patterns} { return $patterns }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
}
$reader alias set_input_delay record_delay input
$reader alias set_output_delay record_delay output
set path $::env(PORT_CONSTRAINTS)
if {[catch {$reader eval [read_text $path "port constraints"]} message]} { fail "cannot read the budgets in $path: $message" }
interp delete $reader

# Budget of one port, the last one set for it
proc port_budget {port direction} {
    global budgets
    set found ""
    if {[dict exists $budgets $direction]} {
        foreach entry [dict get $budgets $direction] {
            lassign $entry delay patterns
            foreach pattern $patterns {
                if {[string match $pattern $port]} { set found $delay }
            }
        }
    }
    return $found
}

# Check that each interface has one budget each way
dict for {key names} $sampled {
    lassign $key interface direction
    set values {}
    foreach port [dict keys $names] {
        set delay [port_budget $port $direction]
        if {$delay eq ""} { fail "$port has no $direction budget in $path" }
        if {$delay ni $values} { lappend values $delay }
    }
    if {[llength $values] != 1} { fail "$interface $direction ports have budgets of [join $values { and }] ps" }
    dict set interface_budget $key [lindex $values 0]
}
puts "integration: budgets read from $path"

# Read the pin table
set lines [split [string trim [read_text $::env(PIN_TABLE) "pin table"]] \n]
if {[lindex $lines 0] ne "pin,direction,edge,layer,x_um,y_um"} { fail "$::env(PIN_TABLE) does not begin with the pin table's header" }
set pins {}
foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 4]] || ![string is double -strict [lindex $fields 5]]} {
        fail "unparsed line in the pin table: $line"
    }
    lassign $fields name direction edge layer x y
    dict set pins $name [dict create direction $direction edge $edge layer $layer x $x y $y]
}
puts "integration: [dict size $pins] pins read from $::env(PIN_TABLE)"

# Check the pin table against the ports of the RTL
set expected {}
foreach line [split [read_text $::env(RTL_TOP) "RTL top"] \n] {
    if {![regexp {^\s*(input|output)\s+logic\s*(\[([^\]:]+):0\])?\s*(\w+)\s*,?\s*$} $line -> direction range msb name]} continue
    if {$range eq ""} {
        lappend expected $name
        continue
    }
    set msb [expr [string map [list NUM_VC $::env(LLS_NUM_VC)] $msb]]
    for {set bit 0} {$bit <= $msb} {incr bit} {
        lappend expected "$name\[$bit\]"
    }
}
if {![llength $expected]} { fail "no port found in $::env(RTL_TOP)" }
foreach name $expected {
    if {![dict exists $pins $name]} { fail "pin $name is not in the pin table" }
}
foreach name [dict keys $pins] {
    if {$name ni $expected} { fail "the pin table holds $name, which is not a port of $::env(RTL_TOP)" }
}
puts "integration: all [llength $expected] pins of the RTL ports are in the pin table"

# Header of a list table
proc table_head {title columns} {
    set lines [list ".. list-table:: $title" "   :header-rows: 1" ""]
    foreach column $columns {
        lappend lines [expr {$column eq [lindex $columns 0] ? "   * - $column" : "     - $column"}]
    }
    return $lines
}

# Position of a pin along its edge
proc along {pin} {
    expr {[dict get $pin edge] in {north south} ? [dict get $pin x] : [dict get $pin y]}
}

# Spans of groups of ports
# Each group is a list of port names or patterns, matched to the names
# without their bit index. A pin may fall in one group only.
set placed {}
proc pin_rows {groups} {
    global pins placed
    set rows {}
    foreach group $groups {
        set members {}
        set labels {}
        foreach pattern $group {
            set matched {}
            dict for {name pin} $pins {
                regsub {\[\d+\]$} $name {} base
                if {![string match $pattern $base]} continue
                if {[dict exists $placed $name]} { fail "pin $name falls in two groups" }
                dict set placed $name 1
                lappend matched $name
            }
            if {![llength $matched]} { fail "no pin matches $pattern" }
            set label "``$pattern``"
            if {[llength $matched] > 1 && [string first * $pattern] < 0} { set label "``$pattern\[[expr {[llength $matched] - 1}]:0\]``" }
            lappend labels $label
            lappend members {*}$matched
        }
        set first [dict get $pins [lindex $members 0]]
        set positions {}
        foreach name $members {
            set pin [dict get $pins $name]
            foreach field {edge layer} {
                if {[dict get $pin $field] ne [dict get $first $field]} { fail "the pins of [join $group {, }] are not on one $field" }
            }
            lappend positions [along $pin]
        }
        lappend rows [list [join $labels ", "] [dict get $first edge] [dict get $first layer] \
            [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
    }
    return [lsort -real -index 3 $rows]
}

# Pins of one edge, with the edge and layer in the title
proc edge_pin_table {title groups} {
    set rows [pin_rows $groups]
    set edges [lsort -unique [lmap row $rows {lindex $row 1}]]
    set layers [lsort -unique [lmap row $rows {lindex $row 2}]]
    if {[llength $edges] != 1 || [llength $layers] != 1} { fail "the $title are not on one edge and layer" }
    set axis [expr {$edges in {north south} ? "x" : "y"}]
    set lines [table_head "$title, $edges edge, $layers" [list Ports "$axis from (um)" "$axis to (um)"]]
    foreach row $rows {
        lassign $row label edge layer from to
        lappend lines "   * - $label" [format "     - %.3f" $from] [format "     - %.3f" $to]
    }
    return $lines
}

# Pins on the west and east edges
proc side_pin_table {title groups} {
    set lines [table_head $title {Ports Edge Layer {y from (um)} {y to (um)}}]
    foreach row [pin_rows $groups] {
        lassign $row label edge layer from to
        if {$edge ni {west east}} { fail "$label is on the $edge edge" }
        lappend lines "   * - $label" "     - $edge" "     - $layer" [format "     - %.3f" $from] [format "     - %.3f" $to]
    }
    return $lines
}

# Clock pins and trees
proc clock_table {} {
    global clocks corners figures pins
    set lines [table_head "Clock arrivals" {Clock Pin {Mean arrival, slow / typical / fast (ps)} \
        {Earliest to latest clock pin, slow (ps)} {Earliest to latest clock pin, fast (ps)}}]
    foreach clock $clocks {
        set pin [dict get $pins $clock]
        set axis [expr {[dict get $pin edge] in {north south} ? "x" : "y"}]
        set means [lmap corner $corners {format %.1f [dict get $figures $corner clock $clock mean]}]
        lappend lines "   * - ``$clock``" \
            [format "     - %s, %s %.3f, %s" [dict get $pin edge] $axis [along $pin] [dict get $pin layer]] \
            "     - [join $means { / }]"
        foreach corner {slow fast} {
            set tree [dict get $figures $corner tree $clock]
            lappend lines [format "     - %.1f to %.1f" [dict get $tree earliest] [dict get $tree latest]]
        }
    }
    return $lines
}

# Port timing of one interface at every corner
proc timing_table {title interface labels} {
    global corners extremes interface_budget
    set lines [table_head $title [list "[lindex [split $title] 0] ports" Corner {Latest (ps)} {Earliest (ps)} {Setup slack (ps)} {Hold slack (ps)}]]
    foreach direction {input output} label $labels {
        set key [list $interface $direction]
        set budget [dict get $interface_budget $key]
        foreach corner $corners {
            set entry [dict get $extremes $corner $key]
            lappend lines "   * - $label, [format %.0f $budget] ps" "     - $corner" \
                [format "     - %.1f" [dict get $entry latest]] [format "     - %.1f" [dict get $entry earliest]] \
                [format "     - %.1f" [dict get $entry setup]] [format "     - %.1f" [dict get $entry hold]]
        }
    }
    return $lines
}

# Wrap a table in the markers that the integration notes include by
proc marked {name lines} {
    list ".. begin $name" "" {*}$lines "" ".. end $name" ""
}

# Build the page
set page [list \
    "Integration tables" \
    "==================" \
    "" \
    ".. Generated by scripts/integration_tables.tcl (make integration-tables)." \
    "" \
    "This page is generated by ``scripts/integration_tables.tcl`` from the routed" \
    "figures and the pin table of run $::env(LAYOUT_RUN), built by the flow of commit" \
    "``$::env(LAYOUT_COMMIT)``. It was written from a checkout of commit ``$::env(CHECKOUT_COMMIT)``." \
    "Run ``make integration-tables`` to write it again for the layout in the" \
    "build. The integration notes take their tables from here." \
    "" \
    "Times count from the clock's edge at its source, with the block's own port" \
    "driver, under the functional constraints. For inputs, latest and earliest" \
    "bound the arrival at the block's pins that its registers accept. For" \
    "outputs, they bound when the block changes its pins. Each slack is the" \
    "worst of the interface against the budget named in its row. Positions run" \
    "along the edge from the block's lower-left corner." \
    "" \
    "Clocks" \
    "------" \
    "" \
    "The mean arrival is taken over the unscheduled registers of the clock. The" \
    "earliest and latest clock pins include the memories and the scheduled" \
    "registers." \
    ""]
lappend page {*}[marked clocks [clock_table]]
lappend page "Ring stop" "---------" ""
lappend page {*}[marked ring-pins [edge_pin_table "Ring stop pins" {
    {ring_ej_msg}
    {ring_ej_valid ring_ej_vc ring_ej_credit ring_upd_*}
    {rst_ring_n clk_ring clk_scan}
    {ring_inj_credit}
    {ring_inj_valid ring_inj_vc ring_inj_msg}
    {ring_crd_*}
}]]
lappend page {*}[marked ring-timing [timing_table "Ring port timing" ring [list "``ring_*`` inputs" "``ring_*`` outputs"]]]
lappend page "PHY" "---" ""
lappend page {*}[marked phy-pins [edge_pin_table "PHY pins" {
    {phy_tx_flit}
    {clk_phy_tx}
    {phy_tx_valid rst_phy_tx_n}
    {rst_phy_rx_n phy_rx_valid}
    {phy_rx_flit}
    {clk_phy_rx}
}]]
lappend page {*}[marked phy-timing [timing_table "PHY port timing" phy [list "``phy_rx_*`` inputs" "``phy_tx_*`` outputs"]]]
lappend page "I/O stack" "---------" ""
lappend page {*}[marked passthru-pins [side_pin_table "Pass-through pins" {{io_in} {io_out}}]]
lappend page {*}[marked passthru-timing [timing_table "Pass-through port timing" passthru [list "``io_in`` inputs" "``io_out`` outputs"]]]
lappend page "Register port" "-------------" ""
lappend page {*}[marked register-pins [side_pin_table "Register port pins" {
    {clk_reg rst_reg_n}
    {reg_req reg_write reg_addr reg_wdata}
    {reg_ack reg_rdata}
}]]
lappend page {*}[marked register-timing [timing_table "Register port timing" register [list "``reg_*`` inputs" "``reg_*`` outputs"]]]

# Check that every functional pin is in a table
foreach name [dict keys $pins] {
    if {![dict exists $placed $name] && ![string match scan_* $name]} { fail "pin $name is in no table" }
}

# Write the page
if {![info exists ::env(OUTPUT)]} { fail "OUTPUT is not set" }
set output [open $::env(OUTPUT).part w]
puts $output [join [lrange $page 0 end-1] \n]
close $output
file rename -force $::env(OUTPUT).part $::env(OUTPUT)
puts "integration: page written to $::env(OUTPUT)"
