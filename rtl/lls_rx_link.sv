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
  output logic         crc_error,
  output logic         protocol_error
);

  localparam int QUEUE_DEPTH = 4;

  localparam logic [1:0] TYPE_CONTROL = 2'd0;
  localparam logic [1:0] TYPE_SEQUENCED = 2'd1;
  localparam logic [1:0] TYPE_INIT = 2'd2;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  localparam logic [1:0] SLOT_HEADER = 2'd1;
  localparam logic [1:0] SLOT_DATA = 2'd2;
  localparam logic [1:0] SLOT_RESERVED = 2'd3;

  // Pop only into a reserved place in the flit queue
  // A place is held from the pop until the flit is dropped or taken by the unpacker, so the pipe never has to stall.
  logic [2:0] reserved_q;
  logic       taken_q;
  logic       dropped_q;
  logic       pop;

  assign fifo_rd_ready = reserved_q < 3'(QUEUE_DEPTH) || taken_q || dropped_q;
  assign pop = fifo_rd_valid && fifo_rd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved_q <= 3'd0;
    end else begin
      reserved_q <= reserved_q + 3'(pop) - 3'(taken_q) - 3'(dropped_q);
    end
  end

  // FIFO read register
  logic [639:0] flit0_q;
  logic         valid0_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid0_q <= 1'b0;
    end else begin
      valid0_q <= pop;
    end
    flit0_q <= fifo_rd_flit;
  end

  // First CRC stage and early decode
  logic [639:0] flit1_q;
  logic         valid1_q;
  logic         slot_reserved1_q;
  logic         bank_clash1_q;
  logic [2:0]   bound1_q;
  logic [31:0]  crc;

  lls_crc32 u_crc (
    .clk  (clk),
    .data (flit0_q[607:0]),
    .crc  (crc)
  );

  always_ff @(posedge clk) begin
    logic [2:0] bound;
    if (rst) begin
      valid1_q <= 1'b0;
    end else begin
      valid1_q <= valid0_q;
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
    bank_clash1_q <= flit0_q[42] && flit0_q[63] && flit0_q[44:43] == flit0_q[65:64];
  end

  // Second CRC stage and sequence check
  logic [1:0] flit_type;
  logic [9:0] seq;
  logic [9:0] distance;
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
  logic       run_q;
  logic       init_seen_q;
  logic [9:0] expected_q;
  logic       episode_q;
  logic       first_q;

  always_comb begin
    flit_type = flit1_q[1:0];
    seq = flit1_q[11:2];
    remote_seen = flit1_q[84];
    crc_ok = crc == flit1_q[639:608];
    corrupt = !crc_ok || flit_type == TYPE_RESERVED || (flit_type == TYPE_SEQUENCED && slot_reserved1_q);
    good = valid1_q && !corrupt;
    in_order = seq == expected_q;
    distance = expected_q - seq;
    duplicate = distance != 10'd0 && (!distance[9] || distance[8:0] == 9'd0);
    handle = link_enable && good && (flit_type == TYPE_CONTROL || flit_type == TYPE_SEQUENCED) && (run_q || init_seen_q);
    enter_run = link_enable && good && !run_q && ((flit_type == TYPE_INIT && remote_seen) || (handle && !run_q));
    reinit = link_enable && good && run_q && flit_type == TYPE_INIT && !remote_seen;
    accept = handle && flit_type == TYPE_SEQUENCED && in_order;
    loss = link_enable && valid1_q && ((run_q && corrupt) || (handle && !in_order && !(flit_type == TYPE_SEQUENCED && duplicate)));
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
      end else if (!run_q && good && flit_type == TYPE_INIT) begin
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
      dropped_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      link_restart <= enter_run;
      ack_valid <= handle;
      credit_valid <= handle && 4'(flit1_q[25:23]) < 4'(NUM_VC);
      pool_updates[20:0] <= accept ? flit1_q[62:42] : 21'd0;
      pool_updates[41:21] <= (accept && !bank_clash1_q) ? flit1_q[83:63] : 21'd0;
      crc_error <= valid1_q && !crc_ok;
      protocol_error <= (valid1_q && crc_ok && corrupt) || (accept && bank_clash1_q);
      dropped_q <= valid1_q && !accept;
      taken_q <= flit_valid && flit_ready;
    end
    ack_seq <= flit1_q[21:12];
    ack_nak <= flit1_q[22];
    credit_vc <= flit1_q[25:23];
    credit_limit <= flit1_q[33:26];
  end

  // Flit queue towards the unpacker
  // The free entry at the write pointer loads every cycle, so the late accept moves only the pointer.
  logic [7:0]   queue_map   [QUEUE_DEPTH];
  logic [511:0] queue_slots [QUEUE_DEPTH];
  logic [2:0]   queue_bound [QUEUE_DEPTH];
  logic         queue_first [QUEUE_DEPTH];
  logic [1:0]   queue_wr_q;
  logic [1:0]   queue_rd_q;
  logic [2:0]   queue_used_q;

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (queue_wr_q == 2'(e) && queue_used_q != 3'(QUEUE_DEPTH)) begin
        queue_map[e] <= flit1_q[41:34];
        queue_slots[e] <= flit1_q[607:96];
        queue_bound[e] <= bound1_q;
        queue_first[e] <= first_q || enter_run;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wr_q <= 2'd0;
      queue_rd_q <= 2'd0;
      queue_used_q <= 3'd0;
    end else begin
      queue_wr_q <= queue_wr_q + 2'(accept);
      queue_rd_q <= queue_rd_q + 2'(flit_valid && flit_ready);
      queue_used_q <= queue_used_q + 3'(accept) - 3'(flit_valid && flit_ready);
    end
  end

  assign flit_valid = queue_used_q != 3'd0;
  assign flit_first = queue_first[queue_rd_q];
  assign flit_slot_map = queue_map[queue_rd_q];
  assign flit_slots = queue_slots[queue_rd_q];
  assign flit_bound = queue_bound[queue_rd_q];

  // Invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      a_reserved_bound: assert (reserved_q <= 3'(QUEUE_DEPTH) && queue_used_q <= reserved_q);
      a_queue_room: assert (!accept || queue_used_q != 3'(QUEUE_DEPTH));
      a_nak_in_run: assert (!nak_request || run_q);
    end
  end

endmodule
