// Stage stall counters

`timescale 1ns/1ps

module lls_stall_probe
  import lls_bench::*;
#(
  parameter int NUM_VC = 8
) (
  input logic              clk,
  input logic              phy_rx_clk,
  input logic              link_run,
  input logic              link_restart,
  input logic              grant_valid,
  input logic [NUM_VC-1:0] message_waiting,
  input logic [NUM_VC-1:0] link_credit,
  input logic [NUM_VC-1:0] candidate,
  input logic              admit,
  input logic              flit_valid,
  input logic              flit_ready,
  input logic              rx_fifo_valid,
  input logic              rx_fifo_ready,
  input logic [6:0]        rx_fifo_count,
  input logic              rx_flit_valid,
  input logic              rx_flit_ready,
  input logic [2:0]        rx_flit_bound,
  input logic [NUM_VC-1:0] inject_holds,
  input logic [NUM_VC-1:0] inject_credited
);

  // Packer, one cause a ring cycle without a grant
  longint packer_grant = 0;
  longint packer_out_of_run = 0;
  longint packer_no_message = 0;
  longint packer_no_link_credit = 0;
  longint packer_queue_full = 0;
  longint packer_start_limit = 0;
  longint flit_waits_for_fifo = 0;

  // Receive side, one unpacker state a ring cycle
  longint unpacker_message = 0;
  longint unpacker_empty_flit = 0;
  longint unpacker_idle = 0;
  longint rx_fifo_blocked = 0;
  longint inject_no_credit = 0;
  longint rx_fifo_sum = 0;
  longint rx_fifo_full = 0;
  longint rx_phy_cycles = 0;
  bit     was_measuring = 1'b0;

  function automatic void clear();
    packer_grant = 0;
    packer_out_of_run = 0;
    packer_no_message = 0;
    packer_no_link_credit = 0;
    packer_queue_full = 0;
    packer_start_limit = 0;
    flit_waits_for_fifo = 0;
    unpacker_message = 0;
    unpacker_empty_flit = 0;
    unpacker_idle = 0;
    rx_fifo_blocked = 0;
    inject_no_credit = 0;
    rx_fifo_sum = 0;
    rx_fifo_full = 0;
    rx_phy_cycles = 0;
  endfunction

  always @(posedge clk) begin
    if (measuring && !was_measuring) clear();
    if (measuring) begin
      if (grant_valid)
        packer_grant++;
      else if (!link_run || link_restart)
        packer_out_of_run++;
      else if (message_waiting == '0)
        packer_no_message++;
      else if ((message_waiting & link_credit) == '0)
        packer_no_link_credit++;
      else if (candidate == '0)
        packer_queue_full++;
      else if (!admit)
        packer_start_limit++;
      if (flit_valid && !flit_ready)
        flit_waits_for_fifo++;

      if (!rx_flit_valid)
        unpacker_idle++;
      else if (rx_flit_ready && rx_flit_bound == 3'd0)
        unpacker_empty_flit++;
      else
        unpacker_message++;
      if (rx_fifo_valid && !rx_fifo_ready)
        rx_fifo_blocked++;
      if ((inject_holds & ~inject_credited) != '0 && (inject_holds & inject_credited) == '0)
        inject_no_credit++;
    end

    // Print the counts when the window closes
    if (was_measuring && !measuring) begin
      stall("packer_grant", packer_grant);
      stall("packer_out_of_run", packer_out_of_run);
      stall("packer_no_message", packer_no_message);
      stall("packer_no_link_credit", packer_no_link_credit);
      stall("packer_queue_full", packer_queue_full);
      stall("packer_start_limit", packer_start_limit);
      stall("flit_waits_for_fifo", flit_waits_for_fifo);
      stall("unpacker_message", unpacker_message);
      stall("unpacker_empty_flit", unpacker_empty_flit);
      stall("unpacker_idle", unpacker_idle);
      stall("rx_fifo_blocked", rx_fifo_blocked);
      stall("rx_fifo_mean", (rx_fifo_sum + rx_phy_cycles / 2) / (rx_phy_cycles > 0 ? rx_phy_cycles : 1));
      stall("rx_fifo_full", rx_fifo_full);
      stall("inject_no_credit", inject_no_credit);
    end
    was_measuring = measuring;
  end

  // Receive FIFO as its write side counts it, one sample a PHY cycle
  always @(posedge phy_rx_clk)
    if (measuring) begin
      rx_phy_cycles++;
      rx_fifo_sum += rx_fifo_count;
      if (rx_fifo_count[6]) rx_fifo_full++;
    end

endmodule

// Counters start only when the bench opens its window, so every stage is counted
// over the same ring cycles as the flit figures. A cycle is charged to the start
// limit when the arbiter may not grant in run, so a packer that closes a block
// at the limit instead shows it in the remote's tx_start_limit count alone.
bind sombor_lls lls_stall_probe #(.NUM_VC(NUM_VC)) u_stall_probe (
  .clk             (ring_clk),
  .phy_rx_clk      (phy_rx_clk),
  .link_run        (link_run),
  .link_restart    (link_restart),
  .grant_valid     (u_packer.grant_valid),
  .message_waiting (u_packer.head_in_entry | u_packer.ej_here),
  .link_credit     (u_packer.link_credit_q),
  .candidate       (u_packer.candidate),
  .admit           (u_packer.admit),
  .flit_valid      (flit_valid),
  .flit_ready      (flit_ready),
  .rx_fifo_valid   (rx_fifo_rd_valid),
  .rx_fifo_ready   (rx_fifo_rd_ready),
  .rx_fifo_count   (rx_fifo_wr_count),
  .rx_flit_valid   (rx_flit_valid),
  .rx_flit_ready   (rx_flit_ready),
  .rx_flit_bound   (rx_flit_bound),
  .inject_holds    (u_rx_buffer.holds_q),
  .inject_credited (u_rx_buffer.credited_q)
);
