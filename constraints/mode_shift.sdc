# Scan shift mode

source constraints/clock_scan.sdc

# Select clk_scan at every clock mux.
set_case_analysis 1 [get_ports scan_mode]
# Hold every scan flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

source constraints/drivers.sdc
source constraints/loads.sdc
source constraints/derates.sdc
source constraints/shift.sdc
source constraints/resets.sdc

# Functional ports
# While shifting every register takes its scan input and the tester ignores
# the functional outputs, so these ports carry no data. They keep a bound of
# one ring period and no hold check.
set functional_inputs [get_ports -filter "direction == input" {ring_* phy_* io_* reg_*}]
set functional_outputs [get_ports -filter "direction == output" {ring_* phy_* io_* reg_*}]
set_max_delay $ring_period -ignore_clock_latency -from $functional_inputs
set_max_delay $ring_period -ignore_clock_latency -to $functional_outputs
set_false_path -hold -from $functional_inputs
set_false_path -hold -to $functional_outputs
