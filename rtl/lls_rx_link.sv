// Receive link
module lls_rx_link #(
  parameter int NUM_VC = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         fifo_rd_valid,
  input  logic [639:0] fifo_rd_flit,
  output logic         fifo_rd_ready,
  input  logic         link_enable,
  output logic         link_run,
  output logic         link_restart,
  output logic         init_seen,
  output logic [9:0]   rx_expected_seq,
  output logic         nak_request,
  input  logic         nak_sent,
  output logic         ack_valid,
  output logic [9:0]   ack_seq,
  output logic         ack_nak,
  output logic         credit_valid,
  output logic [2:0]   credit_vc,
  output logic [7:0]   credit_limit,
  output logic [41:0]  pool_updates,
  output logic         flit_valid,
  output logic         flit_first,
  output logic [7:0]   flit_slot_map,
  output logic [511:0] flit_slots,
  output logic [2:0]   flit_bound,
  input  logic         flit_ready,
  output logic         next_valid,
  output logic         next_line_start,
  output logic [511:0] next_slots,
  input  logic         next_ready,
  output logic         crc_error,
  output logic         protocol_error
);

  localparam logic [1:0] TYPE_CONTROL = 2'd0;
  localparam logic [1:0] TYPE_SEQUENCED = 2'd1;
  localparam logic [1:0] TYPE_INIT = 2'd2;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  localparam logic [1:0] SLOT_HEADER = 2'd1;
  localparam logic [1:0] SLOT_DATA = 2'd2;
  localparam logic [1:0] SLOT_RESERVED = 2'd3;

  // Hold the read register while the flit queue could overflow
  // The CRC stage cannot stall, so the read register moves on only when the flit queue will still have room for
  // it after the flit ahead of it lands, counting the flit that the unpacker takes in this cycle. The third entry
  // is opened only while a line-start flit waits in entry 1, the CRC stage or the read register, so that the
  // queue is not emptied when the unpacker takes two flits. Otherwise the queue holds two flits and a header-only
  // burst backs up into the receive FIFO as before.
  logic [1:0]   queue_used_q;
  logic         valid0_q;
  logic         valid1_q;
  logic [639:0] flit0_q;
  logic         line_start0;
  logic         line_start1_q;
  logic         take;
  logic         absorb;
  logic         line_start_waiting;
  logic         advance;

  assign take = flit_valid && flit_ready;
  assign absorb = next_valid && next_ready;
  assign line_start0 = flit0_q[41:34] == {SLOT_DATA, SLOT_DATA, SLOT_DATA, SLOT_HEADER} && flit0_q[96 + 63];
  assign line_start_waiting = (next_valid && next_line_start) || (valid1_q && line_start1_q)
                              || (valid0_q && line_start0);
  assign advance = 3'(queue_used_q) + 3'(valid1_q) <= 3'(take) + 3'(line_start_waiting) + 3'd1;
  assign fifo_rd_ready = !valid0_q || advance;

  // FIFO read register
  always_ff @(posedge clk) begin
    if (rst) begin
      valid0_q <= 1'b0;
    end else if (fifo_rd_ready) begin
      valid0_q <= fifo_rd_valid;
    end
    if (fifo_rd_ready) begin
      flit0_q <= fifo_rd_flit;
    end
  end

  // First CRC stage and early decode
  // The sequence number is compared with each value that the expected number can take at the next edge, and the
  // second stage picks one, so the late accept only selects.
  logic [639:0] flit1_q;
  logic         slot_reserved1_q;
  logic         bank_clash1_q;
  logic [2:0]   bound1_q;
  logic [3:0]   type1_q;
  logic [2:0]   in_order1_q;
  logic [2:0]   duplicate1_q;
  logic [31:0]  crc;
  logic [9:0]   expected_q;
  logic [9:0]   expected_after [3];

  lls_crc32 u_crc (
    .clk  (clk),
    .data (flit0_q[607:0]),
    .crc  (crc)
  );

  assign expected_after[0] = expected_q;
  assign expected_after[1] = expected_q + 10'd1;
  assign expected_after[2] = 10'd0;

  always_ff @(posedge clk) begin
    logic [2:0] bound;
    logic [9:0] distance;
    if (rst) begin
      valid1_q <= 1'b0;
    end else begin
      valid1_q <= valid0_q && advance;
    end
    flit1_q <= flit0_q;
    slot_reserved1_q <= 1'b0;
    bound = 3'(flit0_q[35:34] == SLOT_DATA);
    for (int i = 0; i < 4; i++) begin
      if (flit0_q[34 + 2*i +: 2] == SLOT_RESERVED) begin
        slot_reserved1_q <= 1'b1;
      end
      if (flit0_q[34 + 2*i +: 2] == SLOT_HEADER && !flit0_q[96 + 128*i + 63]) begin
        bound = bound + 3'd1;
      end
    end
    bound1_q <= bound;
    line_start1_q <= line_start0;
    bank_clash1_q <= flit0_q[42] && flit0_q[63] && flit0_q[44:43] == flit0_q[65:64];
    for (int t = 0; t < 4; t++) begin
      type1_q[t] <= flit0_q[1:0] == 2'(t);
    end
    for (int h = 0; h < 3; h++) begin
      distance = expected_after[h] - flit0_q[11:2];
      in_order1_q[h] <= distance == 10'd0;
      duplicate1_q[h] <= distance != 10'd0 && (!distance[9] || distance[8:0] == 9'd0);
    end
  end

  // Second CRC stage and sequence check
  logic       crc_ok;
  logic       corrupt;
  logic       good;
  logic       in_order;
  logic       duplicate;
  logic       remote_seen;
  logic       handle;
  logic       enter_run;
  logic       reinit;
  logic       accept;
  logic       loss;
  logic       is_control;
  logic       is_sequenced;
  logic       is_init;
  logic       is_reserved;
  logic       run_q;
  logic       init_seen_q;
  logic       episode_q;
  logic       first_q;
  logic       accepted_q;
  logic       cleared_q;

  always_comb begin
    is_control = type1_q[TYPE_CONTROL];
    is_sequenced = type1_q[TYPE_SEQUENCED];
    is_init = type1_q[TYPE_INIT];
    is_reserved = type1_q[TYPE_RESERVED];
    remote_seen = flit1_q[84];
    crc_ok = crc == flit1_q[639:608];
    corrupt = !crc_ok || is_reserved || (is_sequenced && slot_reserved1_q);
    good = valid1_q && !corrupt;
    if (cleared_q) begin
      in_order = in_order1_q[2];
      duplicate = duplicate1_q[2];
    end else if (accepted_q) begin
      in_order = in_order1_q[1];
      duplicate = duplicate1_q[1];
    end else begin
      in_order = in_order1_q[0];
      duplicate = duplicate1_q[0];
    end
    handle = link_enable && good && (is_control || is_sequenced) && (run_q || init_seen_q);
    enter_run = link_enable && good && !run_q && ((is_init && remote_seen) || handle);
    reinit = link_enable && good && run_q && is_init && !remote_seen;
    accept = handle && is_sequenced && in_order;
    loss = link_enable && valid1_q && ((run_q && corrupt) || (handle && !in_order && !(is_sequenced && duplicate)));
  end

  // Link state
  // The sequence number stays at 0 outside run, so a flit that enters run is checked against 0.
  always_ff @(posedge clk) begin
    if (rst || !link_enable) begin
      run_q <= 1'b0;
      init_seen_q <= 1'b0;
      expected_q <= 10'd0;
      first_q <= 1'b0;
    end else begin
      if (reinit) begin
        run_q <= 1'b0;
        init_seen_q <= 1'b1;
      end else if (enter_run) begin
        run_q <= 1'b1;
        init_seen_q <= 1'b1;
      end else if (!run_q && good && is_init) begin
        init_seen_q <= 1'b1;
      end
      if (reinit) begin
        expected_q <= 10'd0;
      end else if (accept) begin
        expected_q <= expected_q + 10'd1;
      end
      if (accept) begin
        first_q <= 1'b0;
      end else if (enter_run) begin
        first_q <= 1'b1;
      end
    end
  end

  // Which value the expected number took at the last edge
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_q <= 1'b0;
      cleared_q <= 1'b1;
    end else begin
      accepted_q <= accept;
      cleared_q <= !link_enable || reinit;
    end
  end

  // One NAK for each run of lost flits
  always_ff @(posedge clk) begin
    if (rst || !link_enable || reinit) begin
      episode_q <= 1'b0;
      nak_request <= 1'b0;
    end else begin
      if (accept) begin
        episode_q <= 1'b0;
      end else if (loss) begin
        episode_q <= 1'b1;
      end
      if (loss && (!episode_q || enter_run)) begin
        nak_request <= 1'b1;
      end else if (nak_sent || accept || enter_run) begin
        nak_request <= 1'b0;
      end
    end
  end

  assign link_run = run_q;
  assign init_seen = init_seen_q;
  assign rx_expected_seq = expected_q;

  // Header fields towards the transmitter and the pools
  always_ff @(posedge clk) begin
    if (rst) begin
      link_restart <= 1'b0;
      ack_valid <= 1'b0;
      credit_valid <= 1'b0;
      pool_updates <= '0;
      crc_error <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      link_restart <= enter_run;
      ack_valid <= handle;
      credit_valid <= handle && 4'(flit1_q[25:23]) < 4'(NUM_VC);
      pool_updates[0] <= accept && flit1_q[42];
      pool_updates[21] <= accept && !bank_clash1_q && flit1_q[63];
      crc_error <= valid1_q && !crc_ok;
      protocol_error <= (valid1_q && crc_ok && corrupt) || (accept && bank_clash1_q);
    end
    // Update fields count only under their valid bits, so they load without the accept.
    pool_updates[20:1] <= flit1_q[62:43];
    pool_updates[41:22] <= flit1_q[83:64];
    ack_seq <= flit1_q[21:12];
    ack_nak <= flit1_q[22];
    credit_vc <= flit1_q[25:23];
    credit_limit <= flit1_q[33:26];
  end

  // Flit queue towards the unpacker, head in entry 0
  // The first free entry loads the second-stage flit every cycle, so the late accept moves only the count. The
  // unpacker can take entries 0 and 1 in one cycle, when entry 1 only starts a line in slot 0 (line_start).
  logic [7:0]   queue_map        [3];
  logic [511:0] queue_slots      [3];
  logic [2:0]   queue_bound      [3];
  logic         queue_first      [3];
  logic         queue_line_start [3];
  logic [1:0]   remaining;
  logic [1:0]   popped;

  assign popped = 2'(take) + 2'(absorb);
  assign remaining = queue_used_q - popped;

  always_ff @(posedge clk) begin
    if (remaining == 2'd0) begin
      queue_map[0] <= flit1_q[41:34];
      queue_slots[0] <= flit1_q[607:96];
      queue_bound[0] <= bound1_q;
      queue_first[0] <= first_q || enter_run;
      queue_line_start[0] <= line_start1_q;
    end else if (absorb) begin
      queue_map[0] <= queue_map[2];
      queue_slots[0] <= queue_slots[2];
      queue_bound[0] <= queue_bound[2];
      queue_first[0] <= queue_first[2];
      queue_line_start[0] <= queue_line_start[2];
    end else if (take) begin
      queue_map[0] <= queue_map[1];
      queue_slots[0] <= queue_slots[1];
      queue_bound[0] <= queue_bound[1];
      queue_first[0] <= queue_first[1];
      queue_line_start[0] <= queue_line_start[1];
    end
    if (remaining <= 2'd1) begin
      queue_map[1] <= flit1_q[41:34];
      queue_slots[1] <= flit1_q[607:96];
      queue_bound[1] <= bound1_q;
      queue_first[1] <= first_q || enter_run;
      queue_line_start[1] <= line_start1_q;
    end else if (take) begin
      queue_map[1] <= queue_map[2];
      queue_slots[1] <= queue_slots[2];
      queue_bound[1] <= queue_bound[2];
      queue_first[1] <= queue_first[2];
      queue_line_start[1] <= queue_line_start[2];
    end
    if (remaining != 2'd3) begin
      queue_map[2] <= flit1_q[41:34];
      queue_slots[2] <= flit1_q[607:96];
      queue_bound[2] <= bound1_q;
      queue_first[2] <= first_q || enter_run;
      queue_line_start[2] <= line_start1_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_used_q <= 2'd0;
    end else begin
      queue_used_q <= remaining + 2'(accept);
    end
  end

  assign flit_valid = queue_used_q != 2'd0;
  assign flit_first = queue_first[0];
  assign flit_slot_map = queue_map[0];
  assign flit_slots = queue_slots[0];
  assign flit_bound = queue_bound[0];
  assign next_valid = queue_used_q >= 2'd2;
  assign next_line_start = queue_line_start[1];
  assign next_slots = queue_slots[1];

  // Invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      a_queue_bound: assert (3'(queue_used_q) + 3'(valid1_q) <= 3'd3);
      a_queue_room: assert (!accept || remaining != 2'd3);
      a_absorb_take: assert (!absorb || take);
      a_line_start_entry: assert (!next_valid || !next_line_start || (queue_bound[1] == 3'd0 && queue_slots[1][63]
                                  && queue_map[1] == {SLOT_DATA, SLOT_DATA, SLOT_DATA, SLOT_HEADER}));
      a_nak_in_run: assert (!nak_request || run_q);
    end
  end

endmodule
