# Ring clock at half its period

# Cut to 355 ps, the routed design misses setup by far, so the gate must
# fail on slack.
create_clock -name clk_ring -period 355 [get_ports clk_ring]
set_propagated_clock [get_clocks clk_ring]
