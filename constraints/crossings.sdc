# Clock-domain crossings

# Every crossing goes through a synchronizer or a Gray-coded FIFO pointer, so
# only the wire into the first stage is bounded, to one ring period, and its
# hold check against the unrelated clock is dropped.
foreach {launch capture} {
    clk_ring clk_phy_tx  clk_phy_tx clk_ring
    clk_ring clk_phy_rx  clk_phy_rx clk_ring
    clk_ring clk_reg     clk_reg clk_ring
} {
    # Bound the crossing to one ring period
    set_max_delay $ring_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # Drop the hold check between unrelated clocks
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
