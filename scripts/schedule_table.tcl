# Clock schedule table

# Read the groups of the schedule
# Each row of the list-table in doc/clock_schedule.rst becomes a dict with
# the keys group, clock, members and offset (ps).
proc read_clock_schedule {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set rows {}
    set row {}
    set inside 0
    foreach line $lines {
        if {[string match ".. list-table::*" [string trim $line]]} {
            set inside 1
            continue
        }
        if {!$inside} continue
        if {[regexp {^\s*\* - (.*)$} $line -> cell]} {
            if {[llength $row]} { lappend rows $row }
            set row [list [string trim $cell]]
        } elseif {[regexp {^\s+- (.*)$} $line -> cell]} {
            lappend row [string trim $cell]
        } elseif {[llength $row] && [regexp {^\S} $line]} {
            lappend rows $row
            set row {}
            set inside 0
        }
    }
    if {[llength $row]} { lappend rows $row }

    set header [lindex $rows 0]
    set columns {}
    foreach key {group clock members offset} title {Group Clock Members Offset*} {
        set index [lsearch -glob $header $title]
        if {$index < 0} { error "clock schedule: no column $title in $path" }
        dict set columns $key $index
    }
    set groups {}
    foreach row [lrange $rows 1 end] {
        set entry {}
        dict for {key index} $columns {
            dict set entry $key [string map {`` ""} [lindex $row $index]]
        }
        if {![string is double -strict [dict get $entry offset]]} {
            error "clock schedule: group [dict get $entry group] has no offset in ps"
        }
        lappend groups $entry
    }
    return $groups
}

# Clock pins of a group's members that its clock reaches
# Members are instance patterns, separated by spaces. A two-clock memory
# belongs to one group for each clock.
proc schedule_pins {members clock} {
    set pins {}
    foreach pattern $members {
        foreach inst [get_cells -quiet $pattern] {
            foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
                if {![sta::is_clock $pin]} continue
                if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} continue
                lappend pins $pin
            }
        }
    }
    return $pins
}
