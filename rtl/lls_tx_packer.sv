// Transmit packer

module lls_tx_packer #(
  parameter int NUM_VC = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,
  input  logic              ej_valid,
  input  logic [2:0]        ej_vc,
  input  logic [575:0]      ej_msg,
  output logic [NUM_VC-1:0] ej_credit_return,
  input  logic              upd_valid,
  input  logic [8:0]        upd_agent,
  input  logic [2:0]        upd_vc,
  input  logic [7:0]        upd_count,
  output logic              upd_credit_return,
  input  logic              link_run,
  input  logic              link_restart,
  input  logic              credit_valid,
  input  logic [2:0]        credit_vc,
  input  logic [7:0]        credit_limit,
  output logic              flit_valid,
  output logic [7:0]        flit_slot_map,
  output logic [511:0]      flit_slots,
  output logic [41:0]       flit_updates,
  input  logic              flit_ready,
  output logic              protocol_error,
  output logic              protocol_error_update
);

  localparam int DEPTH = (NUM_VC < 4) ? 2 : 1;
  localparam int ENTRIES = NUM_VC * DEPTH;
  localparam int SLOTS = 16;
  localparam int UPDATES = 8;
  localparam int BUCKET_MAX = 60;
  localparam int FLIT_TOKENS = 7;
  localparam int START_TOKENS = 5;

  // Staging state
  logic [1:0]                stage_count_q [NUM_VC];
  logic [NUM_VC-1:0]         stage_wr_ptr_q;
  logic [NUM_VC-1:0]         stage_rd_ptr_q;
  logic [ENTRIES-1:0][575:0] entry_msg;
  logic [ENTRIES-1:0]        entry_write;
  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0]        entry_line_q;
  logic [NUM_VC-1:0]         ej_here;
  logic [NUM_VC-1:0]         vc_full;
  logic                      ej_full;
  logic                      ej_accept;

  // Arbiter
  logic [NUM_VC-1:0] head_in_entry;
  logic [NUM_VC-1:0] head_line;
  logic [NUM_VC-1:0] candidate;
  logic [NUM_VC-1:0] rr_mask_q;
  logic [NUM_VC-1:0] masked;
  logic [NUM_VC-1:0] pick;
  logic [NUM_VC-1:0] grant;
  logic              admit;
  logic              grant_valid;
  logic              grant_line;
  logic [2:0]        grant_vc;
  logic [ENTRIES-1:0] grant_entry;
  logic [1:0]        init_credit_q;

  // Link credits
  logic              credit_valid_q;
  logic [2:0]        credit_vc_q;
  logic [7:0]        credit_limit_q;
  logic [7:0]        sent_q [NUM_VC];
  logic [7:0]        limit_q [NUM_VC];
  logic [NUM_VC-1:0] link_credit_q;

  // Slot queue
  logic               write_valid_q;
  logic [2:0]         write_vc_q;
  logic [SLOTS-1:0]   write_pos_q;
  logic [SLOTS-1:0]   write_pos_next;
  logic [4:0][ENTRIES-1:0] piece_entry_q;
  logic [4:0][127:0]  piece;
  logic [SLOTS-1:0][4:0] slot_sel_next;
  logic [SLOTS-1:0][4:0] slot_sel_q;
  logic [SLOTS-1:0]   slot_write_q;
  logic [SLOTS-1:0][127:0] slot_data;
  logic [SLOTS-1:0]   slot_header_q;
  logic [SLOTS-1:0]   slot_filled_q;
  logic [3:0][3:1]    block_void_q;
  logic [3:0]         write_ptr_q;
  logic [4:0]         reserved_q;
  logic [1:0]         head_block_q;
  logic [3:0][3:0]    head_pick_q;
  logic               room_line_q;
  logic               room_header_q;
  logic [3:0]         grant_length;
  logic [4:0]         close_length;
  logic [3:0]         write_ptr_next;
  logic [4:0]         reserved_next;
  logic [1:0]         next_block;
  logic [1:0]         next_write_block;

  // Token bucket
  logic [5:0]         bucket_q;
  logic [1:0]         block_starts_q;
  logic               start_fits;
  logic               close_early;

  // Flit builder
  logic [3:0]         head_filled;
  logic [3:0]         head_void;
  logic [3:0]         head_header;
  logic [3:0][127:0]  head_data;
  logic               head_full;
  logic               load_ok;
  logic               fire_full;
  logic               fire_partial;
  logic               fire_updates;
  logic               fire;

  // Update queue
  logic [19:0]        upd_entry_q [UPDATES];
  logic [2:0]         upd_head_q;
  logic [3:0]         upd_fill_q;
  logic [3:0]         upd_credit_q;
  logic [19:0]        upd_first;
  logic [19:0]        upd_second;
  logic               upd_take_first;
  logic               upd_take_second;
  logic [1:0]         upd_pop;
  logic               upd_full;
  logic               upd_push;

  function automatic logic [5:0] add_flit_tokens(input logic [6:0] tokens);
    return (tokens > 7'(BUCKET_MAX)) ? 6'(BUCKET_MAX) : tokens[5:0];
  endfunction

  function automatic logic start_allowed(input logic [5:0] tokens, input logic [1:0] starts);
    return 7'(tokens) + 7'(FLIT_TOKENS) >= 7'(START_TOKENS) * (7'(starts) + 7'd1);
  endfunction

  // Decode eject port
  for (genvar v = 0; v < NUM_VC; v++) begin : g_ej_here
    assign ej_here[v] = ej_valid && (ej_vc == 3'(v));
    assign vc_full[v] = stage_count_q[v] == 2'(DEPTH);
  end

  assign ej_full = (ej_here & vc_full) != '0;
  assign ej_accept = ej_valid && !ej_full;

  // Staging entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int VC = e / DEPTH;
    localparam logic SLOT = 1'(e % DEPTH);
    logic         entry_clk;
    logic [575:0] msg_q;

    assign entry_write[e] = ej_accept && ej_here[VC] && (stage_wr_ptr_q[VC] == SLOT);
    assign entry_valid[e] = (stage_count_q[VC] == 2'd2) || ((stage_count_q[VC] == 2'd1) && (stage_rd_ptr_q[VC] == SLOT));
    assign grant_entry[e] = grant[VC] && (stage_rd_ptr_q[VC] == SLOT);

    lls_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      msg_q <= ej_msg;

    // Keep the line bit on the free-running clock as well, because the grant
    // reads it and the gated copy arrives later.
    always_ff @(posedge clk)
      if (entry_write[e])
        entry_line_q[e] <= ej_msg[63];

    assign entry_msg[e] = msg_q;
  end

  // Find head of each VC
  for (genvar v = 0; v < NUM_VC; v++) begin : g_head
    assign head_in_entry[v] = stage_count_q[v] != 2'd0;
    assign head_line[v] = head_in_entry[v] ? entry_line_q[v*DEPTH + ((DEPTH == 2) ? int'(stage_rd_ptr_q[v]) : 0)] : ej_msg[63];
    assign candidate[v] = (head_in_entry[v] || ej_here[v]) && link_credit_q[v] && (head_line[v] ? room_line_q : room_header_q);
  end

  // Grant round robin
  assign admit = link_run && !link_restart;
  assign masked = candidate & rr_mask_q;
  assign pick = (masked != '0) ? masked : candidate;
  assign grant = admit ? (pick & (~pick + 1'b1)) : '0;
  assign grant_valid = grant != '0;
  assign grant_line = (grant & head_line) != '0;

  always_comb begin
    grant_vc = '0;
    for (int v = 0; v < NUM_VC; v++)
      if (grant[v])
        grant_vc = 3'(v);
  end

  always_ff @(posedge clk) begin
    if (rst)
      rr_mask_q <= '0;
    else if (grant_valid)
      rr_mask_q <= ~(grant | (grant - 1'b1));
  end

  // Count staging entries
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_wr_ptr_q <= '0;
      stage_rd_ptr_q <= '0;
      for (int v = 0; v < NUM_VC; v++)
        stage_count_q[v] <= '0;
    end else begin
      for (int v = 0; v < NUM_VC; v++) begin
        stage_count_q[v] <= stage_count_q[v] + 2'(ej_accept && ej_here[v]) - 2'(grant[v]);
        if (DEPTH == 2 && ej_accept && ej_here[v])
          stage_wr_ptr_q[v] <= !stage_wr_ptr_q[v];
        if (DEPTH == 2 && grant[v])
          stage_rd_ptr_q[v] <= !stage_rd_ptr_q[v];
      end
    end
  end

  // Return eject credits
  always_ff @(posedge clk) begin
    if (rst)
      init_credit_q <= 2'(DEPTH);
    else if (init_credit_q != 2'd0)
      init_credit_q <= init_credit_q - 2'd1;
  end

  assign ej_credit_return = grant | {NUM_VC{init_credit_q != 2'd0}};

  // Register received limits
  always_ff @(posedge clk) begin
    if (rst)
      credit_valid_q <= 1'b0;
    else
      credit_valid_q <= credit_valid;
  end

  always_ff @(posedge clk) begin
    credit_vc_q <= credit_vc;
    credit_limit_q <= credit_limit;
  end

  // Track link credits
  for (genvar v = 0; v < NUM_VC; v++) begin : g_link_credit
    logic       limit_load;
    logic [7:0] limit_next;
    logic [7:0] sent_plus_one;

    assign limit_load = credit_valid_q && (credit_vc_q == 3'(v));
    assign limit_next = limit_load ? credit_limit_q : (link_restart ? 8'd0 : limit_q[v]);
    assign sent_plus_one = sent_q[v] + 8'd1;

    always_ff @(posedge clk) begin
      if (rst) begin
        sent_q[v] <= '0;
        limit_q[v] <= '0;
        link_credit_q[v] <= 1'b0;
      end else begin
        limit_q[v] <= limit_next;
        if (link_restart) begin
          sent_q[v] <= '0;
          link_credit_q[v] <= limit_next != 8'd0;
        end else if (grant[v]) begin
          sent_q[v] <= sent_plus_one;
          link_credit_q[v] <= limit_next != sent_plus_one;
        end else begin
          link_credit_q[v] <= limit_next != sent_q[v];
        end
      end
    end
  end

  // Close the open block early
  // A header that leaves too few tokens for another start in its block closes
  // the block at once and voids its free slots, so the next start opens the
  // following block in the next cycle rather than waiting for this one to leave.
  assign start_fits = start_allowed(bucket_q, block_starts_q + 2'd1);
  assign close_early = grant_valid && !grant_line && write_ptr_q[1:0] != 2'd3 && !start_fits;
  assign close_length = 5'd4 - 5'(write_ptr_q[1:0]);

  // Reserve slots on grant
  assign grant_length = grant_line ? 4'd5 : 4'd1;
  assign next_block = head_block_q + 2'd1;
  assign next_write_block = write_ptr_q[3:2] + 2'd1;

  always_comb begin
    write_ptr_next = write_ptr_q;
    reserved_next = reserved_q - (fire_full ? 5'd4 : 5'd0);
    if (fire_partial) begin
      write_ptr_next = {next_block, 2'b00};
      reserved_next = '0;
    end else if (close_early) begin
      write_ptr_next = {next_write_block, 2'b00};
      reserved_next = reserved_next + close_length;
    end else if (grant_valid) begin
      write_ptr_next = write_ptr_q + grant_length;
      reserved_next = reserved_next + 5'(grant_length);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || link_restart) begin
      write_ptr_q <= '0;
      reserved_q <= '0;
      room_line_q <= 1'b1;
      room_header_q <= 1'b1;
      write_valid_q <= 1'b0;
    end else begin
      write_ptr_q <= write_ptr_next;
      reserved_q <= reserved_next;
      room_line_q <= reserved_next <= 5'(SLOTS - 5);
      room_header_q <= reserved_next <= 5'(SLOTS - 1);
      write_valid_q <= grant_valid;
    end
  end

  // Track write pointer as one-hot
  always_comb begin
    write_pos_next = write_pos_q;
    if (fire_partial)
      write_pos_next = SLOTS'(1) << (4 * next_block);
    else if (close_early)
      write_pos_next = SLOTS'(1) << (4 * next_write_block);
    else if (grant_line)
      write_pos_next = {write_pos_q[SLOTS-6:0], write_pos_q[SLOTS-1:SLOTS-5]};
    else if (grant_valid)
      write_pos_next = {write_pos_q[SLOTS-2:0], write_pos_q[SLOTS-1]};
  end

  // Decode slot selects a cycle ahead
  // The selects and the clock-gate enables of the slots come straight from
  // these registers, because write_valid_q alone fanned out to every slot bit.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_sel
    for (genvar k = 0; k < 5; k++) begin : g_piece
      if (k == 0)
        assign slot_sel_next[s][k] = grant_valid && write_pos_q[s];
      else
        assign slot_sel_next[s][k] = grant_line && write_pos_q[(s - k + SLOTS) % SLOTS];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || link_restart) begin
      write_pos_q <= SLOTS'(1);
      slot_sel_q <= '0;
      slot_write_q <= '0;
    end else begin
      write_pos_q <= write_pos_next;
      slot_sel_q <= slot_sel_next;
      for (int s = 0; s < SLOTS; s++)
        slot_write_q[s] <= slot_sel_next[s] != '0;
    end
  end

  // Copy entry select per piece
  always_ff @(posedge clk) begin
    write_vc_q <= grant_vc;
    for (int k = 0; k < 5; k++)
      piece_entry_q[k] <= grant_entry;
  end

  // Count message starts
  always_ff @(posedge clk) begin
    if (rst || link_restart) begin
      bucket_q <= 6'(BUCKET_MAX);
      block_starts_q <= '0;
    end else if (grant_valid) begin
      logic [5:0] closed;
      closed = add_flit_tokens(7'(bucket_q) + 7'(FLIT_TOKENS) - 7'(START_TOKENS) * (7'(block_starts_q) + 7'd1));
      if (!grant_line && write_ptr_q[1:0] != 2'd3 && start_fits) begin
        block_starts_q <= block_starts_q + 2'd1;
      end else if (grant_line && write_ptr_q[1:0] == 2'd3) begin
        bucket_q <= add_flit_tokens(7'(closed) + 7'(FLIT_TOKENS));
        block_starts_q <= '0;
      end else begin
        bucket_q <= closed;
        block_starts_q <= '0;
      end
    end else if (fire_partial) begin
      bucket_q <= add_flit_tokens(7'(bucket_q) + 7'(FLIT_TOKENS) - 7'(START_TOKENS) * 7'(block_starts_q));
      block_starts_q <= '0;
    end else if (fire_updates) begin
      bucket_q <= add_flit_tokens(7'(bucket_q) + 7'(FLIT_TOKENS));
    end
  end

  // Select granted message
  always_comb begin
    piece[0] = {60'd0, 1'b0, write_vc_q, 64'd0};
    for (int k = 1; k < 5; k++)
      piece[k] = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      piece[0][63:0] = piece[0][63:0] | (entry_msg[e][63:0] & {64{piece_entry_q[0][e]}});
      for (int k = 1; k < 5; k++)
        piece[k] = piece[k] | (entry_msg[e][128*k-64 +: 128] & {128{piece_entry_q[k][e]}});
    end
  end

  // Write slots
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic         slot_clk;
    logic [127:0] data_next;
    logic [127:0] data_q;

    always_comb begin
      data_next = '0;
      for (int k = 0; k < 5; k++)
        data_next = data_next | (piece[k] & {128{slot_sel_q[s][k]}});
    end

    lls_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write_q[s]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk)
      data_q <= data_next;

    assign slot_data[s] = data_q;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++)
      if (slot_write_q[s])
        slot_header_q[s] <= slot_sel_q[s][0];
  end

  // Read head block
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      head_filled[i] = slot_filled_q[4*head_block_q + i];
      head_void[i] = (i == 0) ? 1'b0 : block_void_q[head_block_q][i];
      head_header[i] = slot_header_q[4*head_block_q + i];
      head_data[i] = '0;
      for (int b = 0; b < 4; b++)
        head_data[i] = head_data[i] | (slot_data[4*b + i] & {128{head_pick_q[i][b]}});
      head_data[i] = head_data[i] & {128{head_filled[i]}};
    end
  end

  assign head_full = (head_filled | head_void) == 4'hF;

  // Decide flit
  assign load_ok = !flit_valid || flit_ready;
  assign fire_full = link_run && !link_restart && load_ok && head_full;
  assign fire_partial = link_run && !link_restart && load_ok && !head_full && (head_filled != '0) && !write_valid_q && !grant_valid;
  assign fire_updates = link_run && !link_restart && load_ok && (reserved_q == '0) && !write_valid_q && !grant_valid && (upd_fill_q != '0);
  assign fire = fire_full || fire_partial || fire_updates;

  always_ff @(posedge clk) begin
    if (rst || link_restart) begin
      slot_filled_q <= '0;
      block_void_q <= '0;
      head_block_q <= '0;
      for (int i = 0; i < 4; i++)
        head_pick_q[i] <= 4'b0001;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_write_q[s])
          slot_filled_q[s] <= 1'b1;
        else if ((fire_full || fire_partial) && (s / 4 == int'(head_block_q)))
          slot_filled_q[s] <= 1'b0;
      end
      for (int b = 0; b < 4; b++) begin
        for (int i = 1; i < 4; i++) begin
          if (close_early && (b == int'(write_ptr_q[3:2])) && (i > int'(write_ptr_q[1:0])))
            block_void_q[b][i] <= 1'b1;
          else if ((fire_full || fire_partial) && (b == int'(head_block_q)))
            block_void_q[b][i] <= 1'b0;
        end
      end
      if (fire_full || fire_partial) begin
        head_block_q <= next_block;
        for (int i = 0; i < 4; i++)
          head_pick_q[i] <= {head_pick_q[i][2:0], head_pick_q[i][3]};
      end
    end
  end

  // Pick credit-pool updates
  assign upd_first = upd_entry_q[upd_head_q];
  assign upd_second = upd_entry_q[upd_head_q + 3'd1];
  assign upd_take_first = upd_fill_q != 4'd0;
  assign upd_take_second = (upd_fill_q >= 4'd2) && (upd_first[1:0] != upd_second[1:0]);
  assign upd_pop = fire ? 2'(upd_take_first) + 2'(upd_take_second) : 2'd0;
  assign upd_full = upd_fill_q == 4'(UPDATES);
  assign upd_push = upd_valid && !upd_full;

  always_ff @(posedge clk) begin
    if (upd_push)
      upd_entry_q[upd_head_q + upd_fill_q[2:0]] <= {upd_count, upd_vc, upd_agent};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_head_q <= '0;
      upd_fill_q <= '0;
      upd_credit_q <= 4'(UPDATES);
    end else begin
      upd_head_q <= upd_head_q + 3'(upd_pop);
      upd_fill_q <= upd_fill_q + 4'(upd_push) - 4'(upd_pop);
      upd_credit_q <= upd_credit_q + 4'(upd_pop) - 4'(upd_credit_q != 4'd0);
    end
  end

  assign upd_credit_return = upd_credit_q != 4'd0;

  // Flit register
  // Drop a waiting flit when the link leaves run, because it belongs to the
  // session that has ended.
  always_ff @(posedge clk) begin
    if (rst || !link_run || link_restart)
      flit_valid <= 1'b0;
    else if (load_ok)
      flit_valid <= fire;
  end

  always_ff @(posedge clk) begin
    if (load_ok) begin
      flit_slots <= head_data;
      for (int i = 0; i < 4; i++)
        flit_slot_map[2*i +: 2] <= head_filled[i] ? (head_header[i] ? 2'd1 : 2'd2) : 2'd0;
      flit_updates[20:0] <= upd_take_first ? {upd_first, 1'b1} : 21'd0;
      flit_updates[41:21] <= upd_take_second ? {upd_second, 1'b1} : 21'd0;
    end
  end

  // Flag protocol errors, one register for each cause
  always_ff @(posedge clk) begin
    if (rst) begin
      protocol_error <= 1'b0;
      protocol_error_update <= 1'b0;
    end else begin
      protocol_error <= ej_valid && ej_full;
      protocol_error_update <= upd_valid && upd_full;
    end
  end

  // Check invariants
  for (genvar e = 0; e < ENTRIES; e++) begin : g_check_entry
    a_entry_free: assert property (@(posedge clk) rst !== 1'b0 || !entry_write[e] || !entry_valid[e]);
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_check_slot
    logic taken;

    if (s % 4 == 0) begin : g_first
      assign taken = slot_filled_q[s];
    end else begin : g_rest
      assign taken = slot_filled_q[s] || block_void_q[s / 4][s % 4];
    end

    a_slot_free: assert property (@(posedge clk) (rst !== 1'b0 || link_restart) || !slot_write_q[s] || !taken);
  end

  a_bucket_max: assert property (@(posedge clk) rst !== 1'b0 || bucket_q <= 6'(BUCKET_MAX));
  a_bucket_start: assert property (@(posedge clk) rst !== 1'b0 || !grant_valid || start_allowed(bucket_q, block_starts_q));
  a_reserved_max: assert property (@(posedge clk) rst !== 1'b0 || reserved_q <= 5'(SLOTS));
  a_flit_in_run: assert property (@(posedge clk) rst !== 1'b0 || $past(link_run) || !flit_valid);
  a_grant_onehot: assert property (@(posedge clk) rst !== 1'b0 || (grant & (grant - 1'b1)) == '0);
  a_slots_packed: assert property (@(posedge clk) rst !== 1'b0 || !flit_valid || ((flit_slot_map[1:0] != 2'd0 || flit_slot_map[7:2] == '0) && (flit_slot_map[3:2] != 2'd0 || flit_slot_map[7:4] == '0) && (flit_slot_map[5:4] != 2'd0 || flit_slot_map[7:6] == '0)));
  a_update_banks: assert property (@(posedge clk) rst !== 1'b0 || !(flit_valid && flit_updates[21]) || (flit_updates[0] && (flit_updates[2:1] != flit_updates[23:22])));

endmodule
