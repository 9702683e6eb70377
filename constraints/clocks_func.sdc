# Functional clocks

# Ring clock
create_clock -name clk_ring -period 709 [get_ports clk_ring]
set_clock_uncertainty -setup 21.3 [get_clocks clk_ring]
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
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]
