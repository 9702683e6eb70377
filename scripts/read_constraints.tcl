# Hand-off constraints read against the netlist

set platform $::env(FLOW_HOME)/platforms/asap7
set constraints $::env(CONSTRAINTS)

# Read the slow corner's cells and the memories
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
    }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the netlist
read_verilog $::env(NETLIST)
link_design sombor_lls

# Read the constraints and keep what the timer says
# A name that matches nothing is only a warning, so the messages are read
# back and any warning fails.
set messages $::env(WORK)/read_[file rootname [file tail $constraints]].log
puts "constraints: reading $constraints"
log_begin $messages
set failed [catch {read_sdc $constraints} error]
log_end
if {$failed} {
    puts "constraints: FAIL $error"
    exit 1
}
set file [open $messages]
set warnings [lsearch -all -inline -regexp [split [read $file] \n] {^(Warning|Error)}]
close $file
foreach warning $warnings { puts "constraints: $warning" }
if {[llength $warnings]} {
    puts "constraints: FAIL [llength $warnings] warnings while reading $constraints"
    exit 1
}
puts "constraints: $constraints read against the netlist, clocks [lmap clock [all_clocks] {get_name $clock}]"
