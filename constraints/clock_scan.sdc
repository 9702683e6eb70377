# Scan clock

set scan_period 10000
set scan_setup_uncertainty 300
create_clock -name clk_scan -period $scan_period [get_ports clk_scan]
set_clock_uncertainty -setup $scan_setup_uncertainty [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]
