// Credit pools
module lls_credit_pool (
  input  logic        clk,
  input  logic        rst,
  input  logic [41:0] pool_updates,
  output logic        ring_crd_valid,
  output logic [8:0]  ring_crd_agent,
  output logic [63:0] ring_crd_count,
  input  logic        ring_crd_credit
);

  localparam int BANKS = 4;
  localparam int RETURN_DEPTH = 4;

  // Lowest set bit as a balanced tree
  function automatic logic [6:0] first_set(input logic [127:0] bits);
    logic [127:0] any;
    logic [6:0]   index [128];
    for (int n = 0; n < 128; n++) begin
      any[n] = bits[n];
      index[n] = 7'd0;
    end
    for (int level = 0; level < 7; level++) begin
      for (int n = 0; n < (64 >> level); n++) begin
        index[n] = any[2*n] ? index[2*n] : (index[2*n+1] | 7'(1 << level));
        any[n] = any[2*n] | any[2*n+1];
      end
    end
    return index[0];
  endfunction

  // Split the two header updates
  logic [20:0] update [2];

  assign update[0] = pool_updates[20:0];
  assign update[1] = pool_updates[41:21];

  // Bank input registers
  logic [BANKS-1:0] upd_valid_q;
  logic [6:0]       upd_word_q  [BANKS];
  logic [2:0]       upd_vc_q    [BANKS];
  logic [7:0]       upd_count_q [BANKS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        upd_valid_q[b] <= 1'b0;
      end else begin
        upd_valid_q[b] <= (update[0][0] && update[0][2:1] == 2'(b)) || (update[1][0] && update[1][2:1] == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (update[1][0] && update[1][2:1] == 2'(b)) begin
        upd_word_q[b] <= update[1][9:3];
        upd_vc_q[b] <= update[1][12:10];
        upd_count_q[b] <= update[1][20:13];
      end else begin
        upd_word_q[b] <= update[0][9:3];
        upd_vc_q[b] <= update[0][12:10];
        upd_count_q[b] <= update[0][20:13];
      end
    end
  end

  // Return engine state
  logic [127:0]     pending_q [BANKS];
  logic [15:0]      above_group_q [BANKS];
  logic [15:0]      last_group_q  [BANKS];
  logic [7:0]       above_inner_q [BANKS];
  logic [127:0]     known_q   [BANKS];
  logic [BANKS-1:0] cand_valid_q;
  logic [6:0]       cand_word_q [BANKS];
  logic [1:0]       rr_last_q;
  logic [2:0]       outstanding_q;
  logic [BANKS-1:0] eligible;
  logic [BANKS-1:0] return_issue;

  // Grant one bank a return, round robin
  always_comb begin
    logic [1:0] bank;
    return_issue = '0;
    for (int b = 0; b < BANKS; b++) begin
      eligible[b] = cand_valid_q[b] && !upd_valid_q[b];
    end
    for (int k = 1; k <= BANKS; k++) begin
      bank = rr_last_q + 2'(k);
      if (eligible[bank] && return_issue == '0 && outstanding_q < 3'(RETURN_DEPTH)) begin
        return_issue[bank] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_last_q <= 2'd0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (return_issue[b]) begin
          rr_last_q <= 2'(b);
        end
      end
    end
  end

  // Pick the next pending agent above the last one returned
  // The last returned word is kept as its group of eight and its place in the group, each decoded, so the mask
  // of words above it costs one gate ahead of the search.
  logic [127:0] above [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < 128; j++) begin
        above[b][j] = above_group_q[b][j / 8] || (last_group_q[b][j / 8] && above_inner_q[b][j % 8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        cand_valid_q[b] <= 1'b0;
        cand_word_q[b] <= 7'd0;
        above_group_q[b] <= '1;
        last_group_q[b] <= '0;
        above_inner_q[b] <= '0;
      end else begin
        cand_valid_q[b] <= (|pending_q[b]) && !return_issue[b];
        if (|(pending_q[b] & above[b])) begin
          cand_word_q[b] <= first_set(pending_q[b] & above[b]);
        end else begin
          cand_word_q[b] <= first_set(pending_q[b]);
        end
        if (return_issue[b]) begin
          for (int g = 0; g < 16; g++) begin
            above_group_q[b][g] <= 4'(g) > cand_word_q[b][6:3];
            last_group_q[b][g] <= 4'(g) == cand_word_q[b][6:3];
          end
          for (int i = 0; i < 8; i++) begin
            above_inner_q[b][i] <= 3'(i) > cand_word_q[b][2:0];
          end
        end
      end
    end
  end

  // Issue stage: an update wins the bank cycle over a return
  logic [BANKS-1:0] op_valid;
  logic [6:0]       op_word [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      op_valid[b] = upd_valid_q[b] || return_issue[b];
      op_word[b] = upd_valid_q[b] ? upd_word_q[b] : cand_word_q[b];
    end
  end

  // Pending bits: set by an update, cleared when its return issues
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        pending_q[b] <= '0;
      end else if (upd_valid_q[b] && upd_count_q[b] != 8'd0) begin
        pending_q[b][upd_word_q[b]] <= 1'b1;
      end else if (return_issue[b]) begin
        pending_q[b][cand_word_q[b]] <= 1'b0;
      end
    end
  end

  // Read stage registers
  // A return counts its word as written. Its agent is pending, so an update reached the word at least two cycles
  // earlier, and the word was either written by then or is bypassed from the write stage. This keeps the valid-bit
  // lookup off the candidate path.
  logic [BANKS-1:0] s1_valid_q;
  logic [BANKS-1:0] s1_return_q;
  logic [BANKS-1:0] s1_known_q;
  logic [6:0]       s1_word_q  [BANKS];
  logic [2:0]       s1_vc_q    [BANKS];
  logic [7:0]       s1_count_q [BANKS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        s1_valid_q[b] <= 1'b0;
      end else begin
        s1_valid_q[b] <= op_valid[b];
      end
      s1_return_q[b] <= !upd_valid_q[b];
      s1_known_q[b] <= !upd_valid_q[b] || known_q[b][upd_word_q[b]];
      s1_word_q[b] <= op_word[b];
      s1_vc_q[b] <= upd_vc_q[b];
      s1_count_q[b] <= upd_count_q[b];
    end
  end

  // Register the read word, masked until first written
  logic [63:0]      read_data [BANKS];
  logic [BANKS-1:0] s1_hit;
  logic [BANKS-1:0] s2_valid_q;
  logic [BANKS-1:0] s2_return_q;
  logic [BANKS-1:0] s2_hit_q;
  logic [6:0]       s2_word_q [BANKS];
  logic [63:0]      s2_data_q [BANKS];
  logic [63:0]      s2_lane_q [BANKS];
  logic [BANKS-1:0] wr_valid_q;
  logic [6:0]       wr_word_q [BANKS];
  logic [63:0]      wr_data_q [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      s1_hit[b] = wr_valid_q[b] && wr_word_q[b] == s1_word_q[b];
    end
  end

  // The write of the op two ahead lands on the edge that samples this read, so it is taken from wr_data_q.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        s2_valid_q[b] <= 1'b0;
      end else begin
        s2_valid_q[b] <= s1_valid_q[b];
      end
      s2_return_q[b] <= s1_return_q[b];
      s2_word_q[b] <= s1_word_q[b];
      s2_hit_q[b] <= s2_valid_q[b] && s2_word_q[b] == s1_word_q[b];
      if (s1_hit[b]) begin
        s2_data_q[b] <= wr_data_q[b];
      end else if (s1_known_q[b]) begin
        s2_data_q[b] <= read_data[b];
      end else begin
        s2_data_q[b] <= 64'd0;
      end
      for (int v = 0; v < 8; v++) begin
        s2_lane_q[b][8*v +: 8] <= (!s1_return_q[b] && s1_vc_q[b] == 3'(v)) ? s1_count_q[b] : 8'd0;
      end
    end
  end

  // Add and saturate, with the previous op's write bypassed in
  // Both sums are formed from registers and the bypass picks one at the end, because the bypass select arrives
  // ahead of a long adder into the macro's write data otherwise.
  logic [63:0]      current [BANKS];
  logic [63:0]      write_data [BANKS];

  always_comb begin
    logic [8:0] sum_read;
    logic [8:0] sum_bypass;
    logic [7:0] new_read;
    logic [7:0] new_bypass;
    for (int b = 0; b < BANKS; b++) begin
      current[b] = s2_hit_q[b] ? wr_data_q[b] : s2_data_q[b];
      for (int v = 0; v < 8; v++) begin
        sum_read = {1'b0, s2_data_q[b][8*v +: 8]} + {1'b0, s2_lane_q[b][8*v +: 8]};
        sum_bypass = {1'b0, wr_data_q[b][8*v +: 8]} + {1'b0, s2_lane_q[b][8*v +: 8]};
        new_read = sum_read[8] ? 8'hFF : sum_read[7:0];
        new_bypass = sum_bypass[8] ? 8'hFF : sum_bypass[7:0];
        if (s2_return_q[b]) begin
          write_data[b][8*v +: 8] = 8'd0;
        end else begin
          write_data[b][8*v +: 8] = s2_hit_q[b] ? new_bypass : new_read;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        wr_valid_q[b] <= 1'b0;
        known_q[b] <= '0;
      end else begin
        wr_valid_q[b] <= s2_valid_q[b];
        if (s2_valid_q[b]) begin
          known_q[b][s2_word_q[b]] <= 1'b1;
        end
      end
      wr_word_q[b] <= s2_word_q[b];
      wr_data_q[b] <= write_data[b];
    end
  end

  // Banks
  lls_rf_128x64 u_bank_0 (
    .wclk  (clk),
    .wen   (s2_valid_q[0]),
    .waddr (s2_word_q[0]),
    .wdata (write_data[0]),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .ren   (op_valid[0]),
    .raddr (op_word[0]),
    .rdata (read_data[0])
  );

  lls_rf_128x64 u_bank_1 (
    .wclk  (clk),
    .wen   (s2_valid_q[1]),
    .waddr (s2_word_q[1]),
    .wdata (write_data[1]),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .ren   (op_valid[1]),
    .raddr (op_word[1]),
    .rdata (read_data[1])
  );

  lls_rf_128x64 u_bank_2 (
    .wclk  (clk),
    .wen   (s2_valid_q[2]),
    .waddr (s2_word_q[2]),
    .wdata (write_data[2]),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .ren   (op_valid[2]),
    .raddr (op_word[2]),
    .rdata (read_data[2])
  );

  lls_rf_128x64 u_bank_3 (
    .wclk  (clk),
    .wen   (s2_valid_q[3]),
    .waddr (s2_word_q[3]),
    .wdata (write_data[3]),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .ren   (op_valid[3]),
    .raddr (op_word[3]),
    .rdata (read_data[3])
  );

  // Return queue, written by at most one bank a cycle
  logic        push;
  logic [8:0]  push_agent;
  logic [63:0] push_count;
  logic [8:0]  queue_agent [RETURN_DEPTH];
  logic [63:0] queue_count [RETURN_DEPTH];
  logic [1:0]  queue_wr_q;
  logic [1:0]  queue_rd_q;
  logic [2:0]  queue_used_q;
  logic [7:0]  credits_q;
  logic        crd_credit_q;
  logic        pop;

  always_comb begin
    push = 1'b0;
    push_agent = '0;
    push_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (s2_valid_q[b] && s2_return_q[b]) begin
        push = 1'b1;
        push_agent = {s2_word_q[b], 2'(b)};
        push_count = current[b];
      end
    end
  end

  assign pop = queue_used_q != 3'd0 && credits_q != 8'd0;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_agent[queue_wr_q] <= push_agent;
      queue_count[queue_wr_q] <= push_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wr_q <= 2'd0;
      queue_rd_q <= 2'd0;
      queue_used_q <= 3'd0;
      outstanding_q <= 3'd0;
    end else begin
      queue_wr_q <= queue_wr_q + 2'(push);
      queue_rd_q <= queue_rd_q + 2'(pop);
      queue_used_q <= queue_used_q + 3'(push) - 3'(pop);
      outstanding_q <= outstanding_q + 3'(|return_issue) - 3'(pop);
    end
  end

  // Ring credit count and credit-return port
  always_ff @(posedge clk) begin
    if (rst) begin
      crd_credit_q <= 1'b0;
      credits_q <= 8'd0;
      ring_crd_valid <= 1'b0;
    end else begin
      crd_credit_q <= ring_crd_credit;
      credits_q <= credits_q + 8'(crd_credit_q) - 8'(pop);
      ring_crd_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      ring_crd_agent <= queue_agent[queue_rd_q];
      ring_crd_count <= queue_count[queue_rd_q];
    end
  end

  // Invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      a_one_update_per_bank: assert (!(update[0][0] && update[1][0] && update[0][2:1] == update[1][2:1]));
      a_return_queue_bound: assert (outstanding_q <= 3'(RETURN_DEPTH) && queue_used_q <= outstanding_q);
      a_ring_credit_bound: assert (!(crd_credit_q && credits_q == 8'hFF));
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_check
    always_ff @(posedge clk) begin
      if (!rst) begin
        a_return_pending: assert (!return_issue[b] || pending_q[b][cand_word_q[b]]);
        a_return_known: assert (!return_issue[b] || known_q[b][cand_word_q[b]]
                                || (s1_valid_q[b] && s1_word_q[b] == cand_word_q[b])
                                || (s2_valid_q[b] && s2_word_q[b] == cand_word_q[b]));
      end
    end
  end

endmodule
