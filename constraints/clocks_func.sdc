# Functional clocks

# Ring clock
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup $ring_setup_uncertainty [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# PHY transmit clock
create_clock -name clk_phy_tx -period 1000 [get_ports clk_phy_tx]
set_clock_uncertainty -setup 30 [get_clocks clk_phy_tx]
set_clock_uncertainty -hold 8 [get_clocks clk_phy_tx]

# The receive clock is recovered from the remote transmitter, so it is
# constrained 300 ppm faster than the transmit clock.
create_clock -name clk_phy_rx -period 999.7 [get_ports clk_phy_rx]
set_clock_uncertainty -setup 30 [get_clocks clk_phy_rx]
set_clock_uncertainty -hold 8 [get_clocks clk_phy_rx]

# Register clock
set reg_period 10000
set reg_setup_uncertainty 300
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup $reg_setup_uncertainty [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]
