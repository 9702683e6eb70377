// Transmit FIFO occupancy check

`timescale 1ns/1ps

module lls_tx_fifo_probe
  import lls_bench::*;
(
  input logic       ring_clk,
  input logic       phy_clk,
  input logic       write,
  input logic [6:0] write_pointer,
  input logic [6:0] read_pointer,
  input logic       fetch,
  input logic       read_reset,
  input logic       read_running,
  input logic [3:0] limit
);

  // Read pointer after each of the last four PHY edges
  real        edge_time [4] = '{default: -1.0};
  logic [6:0] edge_pointer [4];
  int         edge_slot = 0;

  always @(posedge phy_clk) begin
    edge_time[edge_slot] = $realtime;
    edge_pointer[edge_slot] = read_reset ? 7'd0 : read_pointer + 7'(fetch);
    edge_slot = (edge_slot + 1) % 4;
  end

  // Find whether the PHY clock had stopped at a write
  // The clock has missed an edge when the last one lies more than a period back.
  function automatic bit phy_stopped_at(real when);
    real latest = -1.0;
    real previous = -1.0;
    foreach (edge_time[i])
      if (edge_time[i] >= 0.0 && edge_time[i] <= when && edge_time[i] > latest) latest = edge_time[i];
    foreach (edge_time[i])
      if (edge_time[i] >= 0.0 && edge_time[i] < latest && edge_time[i] > previous) previous = edge_time[i];
    return previous >= 0.0 && when - latest > 1.05 * (latest - previous);
  endfunction

  // Limits of the last six ring cycles, newest first
  int recent_limit [6] = '{default: 0};

  // Write waiting for its judgement
  bit         pending = 1'b0;
  real        pending_time;
  logic [6:0] pending_write_pointer;
  logic [6:0] pending_read_pointer;
  int         pending_limit;

  int most_flits = 0;
  longint writes_checked = 0;
  longint stopped_writes = 0;

  // Judge each write one ring cycle late
  // Occupancy is the flits written and not yet fetched into the read register,
  // from both pointers without their synchronizers. A PHY edge in the time step
  // of the write may run after this block, so the pointer recorded there wins.
  //
  // A write may leave at most the largest TX_FIFO_LIMIT of its own ring cycle
  // and the five before, because a flit enters the pipe up to five cycles
  // before its write and a lowered limit governs only the flits that enter after it.
  // While the PHY clock is stopped, flits that entered the pipe before the write side
  // saw the reads end may leave up to three more.
  always @(posedge ring_clk) begin
    if (pending) begin
      logic [6:0] read_at_write;
      int flits;
      read_at_write = pending_read_pointer;
      for (int i = 0; i < 4; i++)
        if (edge_time[i] == pending_time) read_at_write = edge_pointer[i];
      flits = int'(7'(pending_write_pointer - read_at_write));
      writes_checked++;
      if (flits > most_flits) most_flits = flits;
      if (phy_stopped_at(pending_time)) begin
        stopped_writes++;
        if (flits > pending_limit + 3)
          fail($sformatf("transmit FIFO holds %0d flits after a write at %0.3f ns with the PHY clock stopped, above TX_FIFO_LIMIT %0d and three",
                         flits, pending_time, pending_limit));
      end else if (flits > pending_limit) begin
        fail($sformatf("transmit FIFO holds %0d flits after a write at %0.3f ns, above TX_FIFO_LIMIT %0d",
                       flits, pending_time, pending_limit));
      end
    end

    for (int i = 5; i > 0; i--) recent_limit[i] = recent_limit[i-1];
    recent_limit[0] = int'(limit);
    pending = write && read_running;
    if (pending) begin
      pending_time = $realtime;
      pending_write_pointer = write_pointer + 7'd1;
      pending_read_pointer = read_pointer;
      pending_limit = 0;
      foreach (recent_limit[i])
        if (recent_limit[i] > pending_limit) pending_limit = recent_limit[i];
    end
  end

  // Report after the verdict, also when the check ends the run
  final begin
    $display("FIGURE tx_fifo_max_flits %0d", most_flits);
    $display("FIGURE tx_fifo_writes_checked %0d", writes_checked);
    $display("FIGURE tx_fifo_writes_stopped %0d", stopped_writes);
  end

endmodule

// The PHY runs while the read side is out of reset and sees the write side
// active. Writes outside that window meet a read pointer that reset has cleared.
bind sombor_lls lls_tx_fifo_probe u_tx_fifo_probe (
  .ring_clk      (ring_clk),
  .phy_clk       (phy_tx_clk),
  .write         (u_tx_fifo.wr_push),
  .write_pointer (u_tx_fifo.wr_ptr_q),
  .read_pointer  (u_tx_fifo.rd_ptr_q),
  .fetch         (u_tx_fifo.rd_fetch),
  .read_reset    (u_tx_fifo.rd_reset),
  .read_running  (u_tx_fifo.rd_active_q & u_tx_fifo.rd_far_active & ~u_tx_fifo.rd_reset),
  .limit         (tx_fifo_limit)
);
