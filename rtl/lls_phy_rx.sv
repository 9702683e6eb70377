// PHY receive registers

module lls_phy_rx (
  input  logic         clk,
  input  logic         rst,
  input  logic         ring_rst,
  input  logic         phy_rx_valid,
  input  logic [639:0] phy_rx_flit,
  output logic         fifo_wr_valid,
  output logic [639:0] fifo_wr_data,
  input  logic         fifo_wr_full,
  output logic [1:0]   overflow_gray
);

  logic ring_rst_sync;
  logic overflow;

  lls_sync u_ring_rst_sync (
    .clk (clk),
    .d   (ring_rst),
    .q   (ring_rst_sync)
  );

  // Register the port
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_wr_valid <= 1'b0;
    end else begin
      fifo_wr_valid <= phy_rx_valid;
    end
    fifo_wr_data <= phy_rx_flit;
  end

  // Count dropped flits in Gray code
  // The count is cleared by the ring reset, which also clears its reader, and not by
  // this domain's own reset, which would look like new overflows to the reader.
  assign overflow = fifo_wr_valid & fifo_wr_full;

  always_ff @(posedge clk) begin
    if (ring_rst_sync) begin
      overflow_gray <= 2'b00;
    end else if (overflow) begin
      overflow_gray <= {overflow_gray[0], ~overflow_gray[1]};
    end
  end

endmodule
