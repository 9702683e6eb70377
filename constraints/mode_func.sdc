# Functional mode

source constraints/clocks_func.sdc

# Hold every clock mux on its functional clock.
set_case_analysis 0 [get_ports scan_mode]
# Hold every scan flop and clock gate on its functional input.
set_case_analysis 0 [get_ports scan_en]

source constraints/drivers.sdc
source constraints/loads.sdc
source constraints/derates.sdc
source constraints/ports_func.sdc
source constraints/resets.sdc
source constraints/crossings.sdc

# Scan ports
# scan_in reaches only scan inputs, which scan_en holds off in this mode, and
# scan_out is read by the tester only while shifting. Both are static here, so
# they keep a one-period bound and no hold check.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay $ring_period -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
