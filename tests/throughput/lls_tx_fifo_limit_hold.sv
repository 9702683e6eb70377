// Transmit FIFO limit hold

`timescale 1ns/1ps

module lls_tx_fifo_limit_hold
  import lls_bench::*;
(
  input logic       ring_clk,
  input logic [3:0] limit
);

  int held = 0;
  bit holding = 1'b0;
  bit seen_off = 1'b0;

  // Force the limit register from time 0
  // The register is forced rather than written through the register port, so
  // that the limit governs the first flit and no reset or write can move it.
  initial begin
    if ($value$plusargs("hold_tx_fifo_limit=%d", held)) begin
      if (held < 1 || held > 8)
        $fatal(1, "tx_fifo_limit_hold: +hold_tx_fifo_limit=%0d is outside 1 to 8", held);
      holding = 1'b1;
      force u_csr.tx_fifo_limit_q = 4'(held);
      progress($sformatf("tx_fifo_limit_hold: TX_FIFO_LIMIT held at %0d", held));
    end
  end

  // Check the limit that the link sees
  always @(posedge ring_clk) begin
    if (holding && !seen_off && limit !== 4'(held)) begin
      seen_off = 1'b1;
      fail($sformatf("tx_fifo_limit_hold: the link sees TX_FIFO_LIMIT %0d, not the held %0d", limit, held));
    end
  end

  // Report the limit at the end, also when a check ends the run
  final begin
    if (holding) $display("FIGURE tx_fifo_limit_held %0d", int'(limit));
  end

endmodule

bind sombor_lls lls_tx_fifo_limit_hold u_tx_fifo_limit_hold (
  .ring_clk (ring_clk),
  .limit    (tx_fifo_limit)
);
