# Sombor-LLS functional mode

source constraints/clocks_func.sdc

# Hold every clock mux on its functional clock.
set_case_analysis 0 [get_ports scan_mode]
# Hold every scan flop and clock gate on its functional input.
set_case_analysis 0 [get_ports scan_en]

source constraints/loads.sdc
source constraints/derates.sdc
source constraints/ports_func.sdc
source constraints/resets.sdc
source constraints/crossings.sdc

# Scan ports
# scan_in reaches only scan inputs, which scan_en holds off in this mode.
set_false_path -from [get_ports scan_in*]
# scan_out is read by the tester only while shifting.
set_false_path -to [get_ports scan_out*]
