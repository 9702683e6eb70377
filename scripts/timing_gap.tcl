# Layout timing against the sign-off's, by endpoint

source [file join [file dirname [info script]] load_layout.tcl]

# Read the sign-off's endpoint slacks
# Each 'slack max' row of the sign-off's timing table gives an endpoint and
# its setup slack in ns. Only endpoints under the bound are compared.
set bound [expr {[info exists ::env(BOUND_PS)] ? $::env(BOUND_PS) : 200.0}]
set table [open $::env(SIGNOFF_TABLE)]
set out [open $::env(OUTPUT) w]
puts $out "endpoint\tsignoff_ps\tlayout_ps"
set compared 0
set missing 0
while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "max"} continue
    set signoff [expr {[lindex $fields 4] * 1000.0}]
    if {$signoff >= $bound} continue
    set name [lindex $fields 5]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { incr missing; continue }
    puts $out [format "%s\t%.2f\t%.2f" $name $signoff [get_property $pin slack_max]]
    incr compared
}
close $table
close $out
puts "gap: $compared endpoints under $bound ps compared, $missing not found in the layout"
if {$missing > 0} {
    puts "gap: FAIL every endpoint of the sign-off's table must be found"
    exit 1
}
