# Sombor-LLS scan shift mode

source constraints/clock_scan.sdc

# Select clk_scan at every clock mux.
set_case_analysis 1 [get_ports scan_mode]
# Hold every scan flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

source constraints/loads.sdc
source constraints/derates.sdc
source constraints/shift.sdc
source constraints/resets.sdc

# Functional ports
set functional_inputs [get_ports -filter "direction == input" {ring_* phy_* io_* reg_*}]
set functional_outputs [get_ports -filter "direction == output" {ring_* phy_* io_* reg_*}]
# While shifting every register takes its scan input, so no functional input
# reaches a register that is read.
set_false_path -from $functional_inputs
# The tester ignores the functional outputs while shifting.
set_false_path -to $functional_outputs
