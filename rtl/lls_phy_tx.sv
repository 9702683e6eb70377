// PHY transmit registers

module lls_phy_tx (
  input  logic         clk,
  input  logic         rst,
  input  logic         fifo_rd_valid,
  input  logic [639:0] fifo_rd_data,
  output logic         fifo_rd_ready,
  output logic         phy_tx_valid,
  output logic [639:0] phy_tx_flit
);

  // Pop every flit the FIFO presents
  assign fifo_rd_ready = 1'b1;

  // Register the port
  always_ff @(posedge clk) begin
    if (rst) begin
      phy_tx_valid <= 1'b0;
    end else begin
      phy_tx_valid <= fifo_rd_valid;
    end
    phy_tx_flit <= fifo_rd_data;
  end

endmodule
