# Scan queries

# Driver of a net: an instance terminal or a block port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return NULL
}

proc is_buffer {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# Clock domain of a clock net: the functional clock port behind the clock mux
# The search walks back through buffers, clock gates and the mux's gates,
# stops at registers, and ignores clk_scan, which every mux also passes.
proc clock_domain {net} {
    global clock_domain_memo
    set key [$net getName]
    if {[info exists clock_domain_memo($key)]} { return $clock_domain_memo($key) }
    set ports {}
    set seen {}
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next {}
        foreach current $frontier {
            if {[dict exists $seen [$current getName]]} continue
            dict set seen [$current getName] 1
            set driver [net_driver $current]
            if {$driver eq "NULL"} continue
            if {[string match *dbBTerm* $driver]} {
                if {[string match clk_* [$driver getName]]} { lappend ports [$driver getName] }
                continue
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[string match ICG* [$master getName]]} {
                lappend next [[$inst findITerm CLK] getNet]
                continue
            }
            if {[$master isSequential]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
            }
        }
        set frontier $next
    }
    set functional [lsort -unique [lsearch -all -inline -not $ports clk_scan]]
    if {[llength $functional] == 1} {
        set domain [lindex $functional 0]
    } elseif {[llength $functional] == 0 && "clk_scan" in $ports} {
        set domain clk_scan
    } else {
        set domain "unknown([join [lsort -unique $ports] ,])"
    }
    set clock_domain_memo($key) $domain
    return $domain
}

proc flop_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return unclocked }
    clock_domain $net
}

# A synchronizer's first stage: its D comes, through buffers only, from a
# register of another domain or from a reset port.
proc is_first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return 0 }
        if {[string match *dbBTerm* $driver]} {
            return [string match rst_* [$driver getName]]
        }
        set source [$driver getInst]
        if {[is_buffer $source]} {
            set net [[lindex [lsearch -all -inline -not [lmap t [$source getITerms] { expr {[$t isInputSignal] ? $t : ""}}] {}] 0] getNet]
            continue
        }
        if {[[$source getMaster] isSequential] && ![[$source getMaster] isBlock]} {
            return [expr {[flop_domain $source] ne [flop_domain $inst]}]
        }
        return 0
    }
    return 0
}

# The net that a signal reaches past any buffers and inverters in its way
proc past_buffers {net} {
    while {1} {
        set loads [lsearch -all -inline -not [lmap t [$net getITerms] { expr {[$t isInputSignal] ? $t : ""}}] {}]
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} { return $net }
        set output [lsearch -all -inline -not [lmap t [[[lindex $loads 0] getInst] getITerms] { expr {[$t isOutputSignal] ? $t : ""}}] {}]
        set next [[lindex $output 0] getNet]
        if {$next eq "NULL"} { return $net }
        set net $next
    }
}
