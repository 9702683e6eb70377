// Transmit link layer

module lls_tx_link #(
  parameter int NUM_VC = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                flit_valid,
  input  logic [7:0]          flit_slot_map,
  input  logic [511:0]        flit_slots,
  input  logic [41:0]         flit_updates,
  output logic                flit_ready,
  input  logic                link_run,
  input  logic                link_restart,
  input  logic                init_seen,
  input  logic [9:0]          rx_expected_seq,
  input  logic                nak_request,
  output logic                nak_sent,
  input  logic                ack_valid,
  input  logic [9:0]          ack_seq,
  input  logic                ack_nak,
  input  logic [NUM_VC*8-1:0] adv_limit,
  input  logic                link_enable,
  input  logic [3:0]          tx_fifo_limit,
  input  logic [15:0]         replay_timeout,
  output logic                replay_active,
  output logic                replay_start,
  output logic                protocol_error,
  output logic                fifo_wr_valid,
  output logic [639:0]        fifo_wr_flit,
  input  logic [6:0]          fifo_wr_count,
  input  logic                fifo_streaming,
  input  logic                fifo_wr_ready
);

  localparam logic [1:0] TYPE_CONTROL = 2'd0;
  localparam logic [1:0] TYPE_SEQUENCED = 2'd1;
  localparam logic [1:0] TYPE_INIT = 2'd2;

  // Issue control
  logic         fifo_room;
  logic         fifo_low;
  logic [1:0]   in_flight;
  logic [2:0]   pipe_flits;
  logic         room_streaming;
  logic         room_exact;
  logic         replay_busy;
  logic         window_open;
  logic         run_ready;
  logic [9:0]   next_seq;
  logic         sequenced_ready;
  logic         take;
  logic         send_control;
  logic         send_init;

  // Replay read
  logic         read_pending;
  logic         read_valid;
  logic [571:0] read_entry;

  // Merge stage
  logic         merge_valid_q;
  logic [1:0]   merge_type_q;
  logic [9:0]   merge_seq_q;
  logic [7:0]   merge_map_q;
  logic [41:0]  merge_updates_q;
  logic [511:0] merge_slots_q;

  // Header and CRC stages
  logic [2:0]   credit_vc_q;
  logic [7:0]   credit_limit;
  logic         nak_done_q;
  logic         nak_now;
  logic [95:0]  header;
  logic [607:0] header_flit;
  logic         header_valid_q;
  logic [1:0]   header_type_q;
  logic [607:0] header_flit_q;
  logic [31:0]  crc;
  logic         crc_flit_valid_q;
  logic [639:0] crc_flit_q;

  // Decide what enters the pipe
  // Nothing enters in the first cycle of run, because the sequence number is
  // still that of the previous session until link_restart has cleared it.
  assign in_flight = 2'(merge_valid_q) + 2'(header_valid_q) + 2'(crc_flit_valid_q);
  assign pipe_flits = 3'(in_flight) + 3'(read_pending) + 3'(read_valid);

  // Hold the FIFO to the limit
  // The count lags the PHY's reads by the synchronizer, and a flit reaches the
  // FIFO three to five cycles after it enters, so a FIFO that streams has lost
  // at least four flits by then. From a limit of 6 up, and while the PHY is
  // seen reading, a flit may therefore enter with the count at the limit and
  // two flits more in the count and pipe together. Otherwise the sum stays
  // under the limit. At a limit of 5 the allowance left one write of a retry
  // run with 6 flits.
  assign room_streaming = (fifo_wr_count <= 7'(tx_fifo_limit)) && (fifo_wr_count + 7'(pipe_flits) <= 7'(tx_fifo_limit) + 7'd2);
  assign room_exact = fifo_wr_count + 7'(pipe_flits) < 7'(tx_fifo_limit);
  assign fifo_room = link_enable && fifo_wr_ready && ((tx_fifo_limit >= 4'd6) && fifo_streaming ? room_streaming : room_exact);
  assign fifo_low = link_enable && fifo_wr_ready && (fifo_wr_count + 7'(in_flight) < 7'd2) && (fifo_wr_count + 7'(in_flight) < 7'(tx_fifo_limit));
  assign run_ready = link_run && !link_restart;
  assign sequenced_ready = run_ready && flit_valid && window_open && !replay_busy;
  assign flit_ready = run_ready && window_open && !replay_busy && fifo_room;
  assign take = flit_valid && flit_ready;
  assign send_control = run_ready && !replay_busy && !sequenced_ready && fifo_low;
  assign send_init = !link_run && !read_valid && fifo_low;

  lls_replay u_replay (
    .clk            (clk),
    .rst            (rst),
    .link_run       (link_run),
    .link_restart   (link_restart),
    .write_valid    (take),
    .write_entry    ({flit_updates, flit_slot_map, next_seq, flit_slots}),
    .next_seq       (next_seq),
    .window_open    (window_open),
    .ack_valid      (ack_valid),
    .ack_seq        (ack_seq),
    .ack_nak        (ack_nak),
    .replay_timeout (replay_timeout),
    .read_enable    (fifo_room),
    .replay_active  (replay_active),
    .replay_busy    (replay_busy),
    .replay_start   (replay_start),
    .protocol_error (protocol_error),
    .read_pending   (read_pending),
    .read_valid     (read_valid),
    .read_entry     (read_entry)
  );

  // Merge replayed and new flits
  always_ff @(posedge clk) begin
    if (rst)
      merge_valid_q <= 1'b0;
    else
      merge_valid_q <= (read_valid && link_run) || take || send_control || send_init;
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      merge_type_q <= TYPE_SEQUENCED;
      merge_seq_q <= read_entry[521:512];
      merge_map_q <= read_entry[529:522];
      merge_updates_q <= read_entry[571:530];
      merge_slots_q <= read_entry[511:0];
    end else if (take) begin
      merge_type_q <= TYPE_SEQUENCED;
      merge_seq_q <= next_seq;
      merge_map_q <= flit_slot_map;
      merge_updates_q <= flit_updates;
      merge_slots_q <= flit_slots;
    end else begin
      merge_type_q <= link_run ? TYPE_CONTROL : TYPE_INIT;
      merge_seq_q <= link_run ? next_seq : 10'd0;
      merge_map_q <= '0;
      merge_updates_q <= '0;
      merge_slots_q <= '0;
    end
  end

  // Insert header
  always_comb begin
    credit_limit = '0;
    for (int v = 0; v < NUM_VC; v++)
      if (credit_vc_q == 3'(v))
        credit_limit = adv_limit[8*v +: 8];
  end
  assign nak_now = merge_valid_q && (merge_type_q != TYPE_INIT) && nak_request && !nak_done_q;
  assign header = {11'd0, init_seen && (merge_type_q == TYPE_INIT), merge_updates_q, merge_map_q, credit_limit, credit_vc_q, nak_now, rx_expected_seq, merge_seq_q, merge_type_q};
  assign header_flit = {merge_slots_q, header};

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_vc_q <= '0;
      nak_done_q <= 1'b0;
      nak_sent <= 1'b0;
    end else begin
      if (merge_valid_q)
        credit_vc_q <= (credit_vc_q == 3'(NUM_VC - 1)) ? 3'd0 : credit_vc_q + 3'd1;
      // Send one NAK for each rise of the request, whatever its fall latency.
      nak_done_q <= nak_request && (nak_done_q || nak_now);
      nak_sent <= nak_now;
    end
  end

  // First CRC stage
  lls_crc32 u_crc (
    .clk  (clk),
    .data (header_flit),
    .crc  (crc)
  );

  // Drop control and sequenced flits at every stage while the link is out of
  // run, so that a session that ends after a single cycle still loses them.
  always_ff @(posedge clk) begin
    if (rst)
      header_valid_q <= 1'b0;
    else
      header_valid_q <= merge_valid_q && (link_run || merge_type_q == TYPE_INIT);
  end

  always_ff @(posedge clk) begin
    header_type_q <= merge_type_q;
    header_flit_q <= header_flit;
  end

  // Second CRC stage
  // Decide the write here, so that the FIFO's write valid comes straight
  // from a register. A flit is therefore also dropped if link_enable was 0 in
  // the cycle before it reaches the FIFO.
  always_ff @(posedge clk) begin
    if (rst)
      crc_flit_valid_q <= 1'b0;
    else
      crc_flit_valid_q <= header_valid_q && link_enable && (link_run || (header_type_q == TYPE_INIT));
  end

  always_ff @(posedge clk)
    crc_flit_q <= {crc, header_flit_q};

  // Write transmit FIFO
  assign fifo_wr_valid = crc_flit_valid_q;
  assign fifo_wr_flit = crc_flit_q;

  // Check invariants
  a_one_source: assert property (@(posedge clk) rst !== 1'b0 || 4'(read_valid) + 4'(take) + 4'(send_control) + 4'(send_init) <= 4'd1);
  a_no_take_in_replay: assert property (@(posedge clk) rst !== 1'b0 || !take || !replay_active);

endmodule
