# Measured results page

set corners {slow typical fast}
set tolerance 30.0
set run $::env(LAYOUT_RUN)
set layout_commit $::env(LAYOUT_COMMIT)
set checkout_commit $::env(CHECKOUT_COMMIT)

proc fail {message} {
    puts "results: FAIL $message"
    exit 1
}

# Read the figures of each corner
set ports {}
foreach corner $corners {
    set path [file join $::env(FIGURES_DIR) $corner.txt]
    if {![file readable $path]} { fail "no figures for the $corner corner ($path)" }
    set file [open $path]
    while {[gets $file line] >= 0} {
        set kind [lindex $line 0]
        switch $kind {
            clock - group - tree { dict set figures $corner $kind [lindex $line 1] [lrange $line 2 end] }
            hold_buffers { dict set figures $corner hold [lrange $line 1 end] }
            port { dict lappend ports $corner [lrange $line 1 end] }
        }
    }
    close $file
    foreach kind {clock group tree hold} {
        if {![dict exists $figures $corner $kind]} { fail "the $corner figures hold no $kind record" }
    }
    if {![dict exists $ports $corner]} { fail "the $corner figures hold no port record" }
}

# Check that every corner measured every group
set groups [dict keys [dict get $figures slow group]]
foreach corner $corners {
    foreach group $groups {
        if {![dict exists $figures $corner group $group]} { fail "group $group was not measured at the $corner corner" }
        set clock [dict get $figures $corner group $group clock]
        if {![dict exists $figures $corner clock $clock]} { fail "clock $clock was not measured at the $corner corner" }
    }
}

# One schedule table for a corner
proc schedule_table {corner} {
    global figures groups tolerance
    set lines {}
    lappend lines ".. list-table:: [string totitle $corner] corner" "   :header-rows: 1" ""
    foreach title {Group Clock Pins {Clock mean (ps)} {Planned (ps)} {Achieved (ps)} {Difference (ps)}} {
        lappend lines [expr {$title eq "Group" ? "   * - $title" : "     - $title"}]
    }
    foreach group $groups {
        set entry [dict get $figures $corner group $group]
        set clock [dict get $entry clock]
        set mean [dict get $figures $corner clock $clock mean]
        set planned [expr {$mean + [dict get $entry planned]}]
        set achieved [dict get $entry latency]
        set difference [expr {$achieved - $planned}]
        set mark [expr {abs($difference) > $tolerance ? " (over)" : ""}]
        lappend lines "   * - $group" "     - ``$clock``" "     - [dict get $entry pins]" \
            [format "     - %.1f" $mean] [format "     - %.1f" $planned] [format "     - %.1f" $achieved] \
            [format "     - %+.1f%s" $difference $mark]
    }
    return $lines
}

# Header of a list table
proc table_head {title columns} {
    set lines [list ".. list-table:: $title" "   :header-rows: 1" ""]
    foreach column $columns {
        lappend lines [expr {$column eq [lindex $columns 0] ? "   * - $column" : "     - $column"}]
    }
    return $lines
}

# Clock trees at every corner
proc tree_table {} {
    global figures corners
    set lines [table_head "" {Clock Corner {Mean (ps)} {Unscheduled registers (ps)} {Every clock pin (ps)}}]
    foreach clock [dict keys [dict get $figures slow clock]] {
        foreach corner $corners {
            if {![dict exists $figures $corner tree $clock]} { fail "clock $clock has no tree at the $corner corner" }
            set entry [dict get $figures $corner clock $clock]
            set tree [dict get $figures $corner tree $clock]
            lappend lines "   * - ``$clock``" "     - $corner" [format "     - %.1f" [dict get $entry mean]] \
                [format "     - %.1f to %.1f" [dict get $entry earliest] [dict get $entry latest]] \
                [format "     - %.1f to %.1f" [dict get $tree earliest] [dict get $tree latest]]
        }
    }
    return $lines
}

# Port timing at the block's edge for a corner
# Every interface's worst input and output for setup and for hold are among
# the sampled ports, so their extremes are the interface's.
proc port_table {corner} {
    global ports
    set lines [table_head "[string totitle $corner] corner" \
        {Interface Direction Clock {Latest (ps)} {Earliest (ps)} {Setup slack (ps)} {Hold slack (ps)}}]
    set extremes {}
    foreach row [dict get $ports $corner] {
        set key [list [dict get $row interface] [dict get $row direction] [dict get $row clock]]
        set slack [dict get $row slack]
        set arrival [dict get $row arrival]
        if {[dict get $row direction] eq "input"} {
            set time [expr {[dict get $row check] eq "setup" ? $arrival + $slack : $arrival - $slack}]
        } else {
            set time $arrival
        }
        # Keep the narrowest input window and the widest output window
        set side [expr {[dict get $row check] eq "setup" ? "latest" : "earliest"}]
        if {[dict get $row direction] eq "input"} {
            set pick [expr {$side eq "latest" ? "min" : "max"}]
        } else {
            set pick [expr {$side eq "latest" ? "max" : "min"}]
        }
        foreach {name value function} [list $side $time $pick [dict get $row check] $slack min] {
            if {[dict exists $extremes $key $name]} {
                set value [tcl::mathfunc::$function $value [dict get $extremes $key $name]]
            }
            dict set extremes $key $name $value
        }
    }
    dict for {key entry} $extremes {
        lassign $key interface direction clock
        foreach name {latest earliest setup hold} {
            if {![dict exists $entry $name]} { fail "$interface $direction ports have no $name figure at the $corner corner" }
        }
        lappend lines "   * - $interface" "     - $direction" "     - ``$clock``" \
            [format "     - %.1f" [dict get $entry latest]] [format "     - %.1f" [dict get $entry earliest]] \
            [format "     - %.1f" [dict get $entry setup]] [format "     - %.1f" [dict get $entry hold]]
    }
    return $lines
}

# Write the page
set hold [dict get $figures fast hold]
set share [expr {100.0 * [dict get $hold area] / [dict get $hold cell_area]}]
set page [list \
    "Measured results" \
    "================" \
    "" \
    ".. Generated by scripts/measured_results.tcl (make measured-results)." \
    "" \
    "This page is generated by ``scripts/measured_results.tcl`` from the routed" \
    "database of run $run, built by the flow of commit ``$layout_commit``. The" \
    "scripts that measured it are those of commit ``$checkout_commit``. Run" \
    "``make measured-results`` to write it again for the layout in the build." \
    "" \
    "Clock schedule" \
    "--------------" \
    "" \
    "A group's planned latency is its clock's mean arrival at the unscheduled" \
    "registers plus the offset that the clock schedule plans for it. The achieved" \
    "latency is the mean over the group's clock pins, each taken midway between" \
    "its early and late arrival, with the extracted parasitics of the layout." \
    "A difference of more than [format %.0f $tolerance] ps is marked (over)." \
    ""]
foreach corner $corners {
    lappend page {*}[schedule_table $corner] ""
}
lappend page \
    "Clock trees" \
    "-----------" \
    "" \
    "The mean and range of each clock are taken over its unscheduled registers," \
    "each midway between its early and late arrival. The last column runs from" \
    "the earliest early arrival to the latest late arrival over every clock pin," \
    "memories included, which is what the timing models give as the clock pin's" \
    "insertion delay. Every figure counts from the clock's edge at the source, with" \
    "the block's own port driver." \
    "" {*}[tree_table] "" \
    "Ports at the block's edge" \
    "-------------------------" \
    "" \
    "Times count from the clock's edge at the source, as above, under the" \
    "functional constraints. For inputs, latest and earliest bound the arrival of" \
    "data at the pin that the block's registers accept. For outputs, they bound" \
    "when the block changes the pin. The slack is the worst of the interface against" \
    "its budget." \
    ""
foreach corner $corners {
    lappend page {*}[port_table $corner] ""
}
lappend page \
    "Hold buffers" \
    "------------" \
    "" \
    "Hold repair works at the fast corner. Every buffer that it inserts is named" \
    "hold<N>, and standard-cell area leaves out taps, fillers and the memories." \
    "" \
    ".. list-table::" \
    "   :header-rows: 1" \
    "" \
    "   * - Hold buffers" \
    "     - Area (um2)" \
    "     - Standard-cell area (um2)" \
    "     - Share" \
    "   * - [dict get $hold count]" \
    [format "     - %.1f" [dict get $hold area]] \
    [format "     - %.1f" [dict get $hold cell_area]] \
    [format "     - %.2f%%" $share]
if {[info exists ::env(OUTPUT)]} {
    set output [open $::env(OUTPUT) w]
    puts $output [join $page \n]
    close $output
    puts "results: page written to $::env(OUTPUT)"
}

# Write the schedule table for the hand-off
if {[info exists ::env(SCHEDULE_TABLE)]} {
    set output [open $::env(SCHEDULE_TABLE) w]
    set header {group clock members planned_offset_ps}
    foreach corner $corners {
        lappend header ${corner}_clock_mean_ps ${corner}_latency_ps ${corner}_offset_ps
    }
    puts $output [join $header ,]
    foreach group $groups {
        set entry [dict get $figures slow group $group]
        set row [list $group [dict get $entry clock] "\"[dict get $entry members]\"" [dict get $entry planned]]
        foreach corner $corners {
            set entry [dict get $figures $corner group $group]
            set mean [dict get $figures $corner clock [dict get $entry clock] mean]
            lappend row [format %.1f $mean] [format %.1f [dict get $entry latency]] \
                [format %.1f [expr {[dict get $entry latency] - $mean}]]
        }
        puts $output [join $row ,]
    }
    close $output
    puts "results: schedule table written to $::env(SCHEDULE_TABLE)"
}
