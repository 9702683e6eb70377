# Late ring clock

# A source latency of 400 ps puts every ring register past the insertion
# delay limit, while the skew stays as built.
set_clock_latency -source 400 [get_clocks clk_ring]
