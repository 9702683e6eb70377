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
