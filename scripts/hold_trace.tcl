# Trace the hold buffers of a routed layout to the paths that took them
#
# Environment: LAYOUT (final database), SPEF, MODE, CORNERS (one corner),
# NAMES (folder with the hold buffer names of each stage's database, written
# by scripts/hold_names.tcl), TRACE (output table).
#
# Each hold buffer is followed forward through further hold buffers to the
# pins that end its chain. For each such endpoint the table gives the stage
# that inserted its buffers, the kind of pin, the launch and capture clocks
# of its worst hold path in this mode and corner, the delay that the chain's
# buffers add on that path, and the hold slack with them.

source [file join [file dirname [info script]] load_layout.tcl]
set corner [lindex $corners 0]

# Stage of each hold buffer: the first database that holds it
set stages {4_cts 5_1_grt 5_2_route}
array set stage_of {}
foreach stage [lreverse $stages] {
    set file [file join $::env(NAMES) $stage.names]
    if {![file readable $file]} { error "trace: no hold buffer list $file" }
    set f [open $file]
    foreach name [split [string trim [read $f]] "\n"] { set stage_of($name) $stage }
    close $f
}

proc is_hold {inst} { return [regexp {^hold[0-9]+$} [$inst getName]] }

# Endpoints of each chain
array set chain_end {}
set buffers 0
set unknown 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr buffers
    if {![info exists stage_of([$inst getName])]} { incr unknown; continue }
    # Only the first buffer of a chain starts a walk
    set input_net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
    }
    set first 1
    if {$input_net ne "" && $input_net ne "NULL"} {
        set driver [$input_net getFirstOutput]
        if {$driver ne "NULL" && [is_hold [$driver getInst]]} { set first 0 }
    }
    if {!$first} continue
    set todo [list $inst]
    set count 0
    while {[llength $todo]} {
        set cur [lindex $todo 0]
        set todo [lrange $todo 1 end]
        incr count
        foreach iterm [$cur getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} continue
                set sinst [$sink getInst]
                if {[is_hold $sinst]} {
                    lappend todo $sinst
                } else {
                    set pin "[$sinst getName]/[[$sink getMTerm] getName]"
                    lappend chain_end($pin) $stage_of([$inst getName])
                }
            }
            foreach bterm [$net getBTerms] {
                lappend chain_end([$bterm getName]) $stage_of([$inst getName])
            }
        }
    }
}
puts "trace: $buffers hold buffers, $unknown of no listed stage, [array size chain_end] endpoints"
if {$unknown > 0} { error "trace: $unknown hold buffers are in no stage list" }

# Kind of an endpoint pin
proc pin_kind {name} {
    set block [ord::get_db_block]
    if {[string first / $name] < 0} { return port }
    set inst [$block findInst [file dirname $name]]
    set pin [file tail $name]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { return "memory_[regsub {_in.*|\[.*} $pin {}]" }
    if {[string match SDF* $master]} { return "flop_$pin" }
    if {[string match DFF* $master]} { return "flop_$pin" }
    if {[string match ICG* $master]} { return "gate_$pin" }
    return "cell_$pin"
}

proc clock_names {clocks} {
    return [join [lsort -unique [lmap c $clocks {get_name $c}]] ","]
}

set out [open $::env(TRACE) w]
puts $out "endpoint\tstage\tkind\tbuffers_on_path\tlaunch\tcapture\tchain_ps\tslack_ps\tcts\tgrt\troute"
set done 0
foreach pin_name [lsort [array names chain_end]] {
    set stage [lindex [lsort -unique $chain_end($pin_name)] 0]
    set kind [pin_kind $pin_name]
    if {[string first / $pin_name] < 0} {
        set pin [get_ports $pin_name]
    } else {
        set pin [get_pins $pin_name]
    }
    # A chain that ends inside logic is timed through its last pin
    if {[string match cell_* $kind]} {
        set paths [find_timing_paths -through $pin -path_delay min -corner $corner]
    } else {
        set paths [find_timing_paths -to $pin -path_delay min -corner $corner]
    }
    if {[llength $paths] == 0} {
        puts $out "$pin_name\t$stage\t$kind\t0\t-\t-\t-\tuntimed\t0\t0\t0"
        continue
    }
    set path [lindex $paths 0]
    set launch [get_name [get_property $path startpoint_clock]]
    set capture [get_name [get_property $path endpoint_clock]]
    # Delay of the hold buffers on the path
    set chain 0.0
    set nbuf 0
    array unset by_stage
    array set by_stage {4_cts 0 5_1_grt 0 5_2_route 0}
    set previous ""
    foreach point [get_property $path points] {
        set ppin [get_property $point pin]
        set arrival [get_property $point arrival]
        set full [get_full_name $ppin]
        set inst_name [file dirname $full]
        if {$previous ne "" && [regexp {^hold[0-9]+$} $inst_name] && [get_property $ppin direction] eq "output"} {
            set chain [expr {$chain + $arrival - $previous}]
            incr nbuf
            incr by_stage($stage_of($inst_name))
        }
        # The step into a hold buffer's input is its input wire
        set previous $arrival
        if {[regexp {^hold[0-9]+$} $inst_name] && [get_property $ppin direction] eq "input"} {
            set previous $arrival
        }
    }
    puts $out [format "%s\t%s\t%s\t%d\t%s\t%s\t%.1f\t%.1f\t%d\t%d\t%d" $pin_name $stage $kind $nbuf $launch $capture $chain \
        [get_property $path slack] $by_stage(4_cts) $by_stage(5_1_grt) $by_stage(5_2_route)]
    incr done
}
close $out
puts "trace: wrote $done timed endpoints to $::env(TRACE)"
