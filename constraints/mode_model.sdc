# Timing-model constraints

# The functional mode without port drivers. The model writer counts an
# input's driving cell into every arc of that input, so the top would see the
# driver twice. The top drives the model's pins with its own cells.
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
# Static in this mode, as in the functional constraints.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay $ring_period -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
