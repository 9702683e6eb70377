# Scan ports

source /opt/signoff/sdc.tcl

set scan_inputs [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports scan_out*]

# Tester budgets
set scan_clock [at_mean_arrival clk_scan]
set_input_delay {*}$scan_clock -max 4000 $scan_inputs
set_input_delay {*}$scan_clock -min 0 $scan_inputs
set_output_delay {*}$scan_clock -max 4000 $scan_outputs
set_output_delay {*}$scan_clock -min 0 $scan_outputs
