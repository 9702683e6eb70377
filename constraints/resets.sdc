# Reset inputs

set reset_inputs [get_ports {rst_ring_n rst_phy_tx_n rst_phy_rx_n rst_reg_n}]

# The resets are asynchronous and pass through a synchronizer in their own
# domain, so only the wire to the first stage is bounded, to one ring period.
set_max_delay $ring_period -ignore_clock_latency -from $reset_inputs
# A reset may change at any time against every clock, so it has no hold check.
set_false_path -hold -from $reset_inputs
