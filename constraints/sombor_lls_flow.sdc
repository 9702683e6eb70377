# Sombor-LLS layout constraints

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

# The shift mode bounds every path from a functional input and to a
# functional output by one ring period, 709 ps, with no clock latency
# (sombor_lls_shift.sdc). The ring, PHY and pass-through budgets of the
# functional mode are tighter than that, but the register port's leave about
# 5.7 ns, so the layout did not see the bound: run R18k took reg_req to a
# register of the register port in 772 ps at the slow corner. Here the
# register port's budgets in the functional clock leave the same 709 ps
# after the clock's 300 ps of setup uncertainty (10000 - 300 - 709 = 8991).
set_input_delay {*}$reg_clock -max 8991 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$reg_clock -max 8991 [get_ports {reg_ack reg_rdata*}]
