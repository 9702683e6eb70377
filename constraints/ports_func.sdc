# Functional ports

source /opt/signoff/sdc.tcl

# Ring ports
set ring_inputs [get_ports {ring_ej_valid ring_ej_vc* ring_ej_msg* ring_inj_credit* ring_crd_credit ring_upd_valid ring_upd_agent* ring_upd_vc* ring_upd_count*}]
set ring_outputs [get_ports {ring_ej_credit* ring_inj_valid ring_inj_vc* ring_inj_msg* ring_crd_valid ring_crd_agent* ring_crd_count* ring_upd_credit}]
set ring_clock [at_mean_arrival clk_ring]
set_input_delay {*}$ring_clock -max 285 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 285 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Pass-through bus
set_input_delay {*}$ring_clock -max 320 [get_ports io_in*]
set_input_delay {*}$ring_clock -min 0 [get_ports io_in*]
set_output_delay {*}$ring_clock -max 320 [get_ports io_out*]
set_output_delay {*}$ring_clock -min 0 [get_ports io_out*]

# PHY receive port
set phy_rx_clock [at_mean_arrival clk_phy_rx]
set_input_delay {*}$phy_rx_clock -max 500 [get_ports {phy_rx_valid phy_rx_flit*}]
set_input_delay {*}$phy_rx_clock -min 0 [get_ports {phy_rx_valid phy_rx_flit*}]

# PHY transmit port
set phy_tx_clock [at_mean_arrival clk_phy_tx]
set_output_delay {*}$phy_tx_clock -max 550 [get_ports {phy_tx_valid phy_tx_flit*}]
set_output_delay {*}$phy_tx_clock -min 0 [get_ports {phy_tx_valid phy_tx_flit*}]

# Register port
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set reg_clock [at_mean_arrival clk_reg]
set_input_delay {*}$reg_clock -max 4000 $reg_inputs
set_input_delay {*}$reg_clock -min 0 $reg_inputs
set_output_delay {*}$reg_clock -max 4000 $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs
