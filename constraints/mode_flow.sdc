# Layout constraints

source constraints/clocks_func.sdc
source constraints/clock_scan.sdc

# A clock mux passes either its functional clock or clk_scan, so no path
# runs between clk_scan and a functional clock. The layout times both modes
# at once, with scan_en free, so that shift paths get hold repair.
set_clock_groups -logically_exclusive -group clk_scan -group {clk_ring clk_phy_tx clk_phy_rx clk_reg}

source constraints/drivers.sdc
source constraints/loads.sdc
source constraints/derates.sdc
source constraints/ports_func.sdc
source constraints/shift.sdc
source constraints/resets.sdc
source constraints/crossings.sdc

# scan_mode is static and changes only while the clocks are stopped.
set_false_path -from [get_ports scan_mode]

# Bounds of the other mode
# The layout times both modes at once with scan_en free, so the bounds of one
# mode that the other's budgets leave loose are given here as budgets of the
# same length. In the shift mode every path from a functional input and to a
# functional output has one ring period, with no clock latency. The ring,
# PHY and pass-through budgets are tighter than that, but the register port's
# leave over 5 ns, so its budgets here leave one ring period after the
# register clock's setup uncertainty.
set reg_port_budget [expr {$reg_period - $reg_setup_uncertainty - $ring_period}]
set_input_delay {*}$reg_clock -max $reg_port_budget [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$reg_clock -max $reg_port_budget [get_ports {reg_ack reg_rdata*}]

# In the functional mode scan_in and scan_out have one ring period, and the
# tester's budgets of the shift mode leave 5.7 ns, so the scan data ports get
# budgets in the scan clock that leave one ring period.
set scan_port_budget [expr {$scan_period - $scan_setup_uncertainty - $ring_period}]
set_input_delay {*}$scan_clock -max $scan_port_budget [get_ports scan_in*]
set_output_delay {*}$scan_clock -max $scan_port_budget [get_ports scan_out*]
