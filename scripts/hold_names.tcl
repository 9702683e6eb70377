# List the hold buffers of one stage's database
# Writes one name a line to $::env(OUTPUT), for the hold trace to tell which
# stage inserted each buffer of the final database.
read_db $::env(LAYOUT)
set out [open $::env(OUTPUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        puts $out [$inst getName]
        incr count
    }
}
close $out
puts "hold names: $count hold buffers in $::env(LAYOUT)"
