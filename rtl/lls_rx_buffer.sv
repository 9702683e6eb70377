// Receive buffer and injector
module lls_rx_buffer #(
  parameter int NUM_VC = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                msg_valid,
  input  logic [3:0]          msg_vc,
  input  logic [575:0]        msg_data,
  input  logic                link_enable,
  input  logic                link_restart,
  input  logic [NUM_VC*8-1:0] region_size,
  output logic [NUM_VC*8-1:0] adv_limit,
  output logic                rx_empty,
  output logic                protocol_error,
  output logic                ring_inj_valid,
  output logic [3:0]          ring_inj_vc,
  output logic [575:0]        ring_inj_msg,
  input  logic [NUM_VC-1:0]   ring_inj_credit
);

  localparam int DEFAULT_SIZE = 128 / NUM_VC;

  logic [7:0] size [NUM_VC];

  for (genvar v = 0; v < NUM_VC; v++) begin : g_size
    assign size[v] = region_size[8*v +: 8];
  end

  // Region bounds
  // Each base adds one size to the base below it, so the bounds settle NUM_VC cycles after a size change. They follow the sizes only while the link is disabled, when the buffer is empty.
  logic [7:0] base_q [NUM_VC];
  logic [7:0] last_q [NUM_VC];

  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VC; v++) begin
      if (rst) begin
        base_q[v] <= 8'(v * DEFAULT_SIZE);
        last_q[v] <= 8'(v * DEFAULT_SIZE + DEFAULT_SIZE - 1);
      end else if (!link_enable) begin
        last_q[v] <= base_q[v] + size[v] - 8'd1;
      end
    end
    if (!rst && !link_enable) begin
      base_q[0] <= 8'd0;
      for (int v = 1; v < NUM_VC; v++) begin
        base_q[v] <= base_q[v-1] + size[v-1];
      end
    end
  end

  // Queue state per VC
  logic [6:0]        head_q   [NUM_VC];
  logic [6:0]        tail_q   [NUM_VC];
  logic [7:0]        count_q  [NUM_VC];
  logic [7:0]        credit_q [NUM_VC];
  logic [7:0]        limit_q  [NUM_VC];
  logic [NUM_VC-1:0] credit_in_q;
  logic [NUM_VC-1:0] read_q;
  logic [NUM_VC-1:0] rr_mask_q;
  logic [NUM_VC-1:0] holds_q;
  logic [NUM_VC-1:0] credited_q;

  // Write one message into its region, drop it when the region is full
  logic [NUM_VC-1:0] write_select;
  logic [NUM_VC-1:0] write;
  logic              write_enable;
  logic [6:0]        write_addr;
  logic [639:0]      write_word;

  always_comb begin
    write_addr = 7'd0;
    for (int v = 0; v < NUM_VC; v++) begin
      write_select[v] = msg_valid && msg_vc == 4'(v);
      write[v] = write_select[v] && count_q[v] != size[v];
      write_addr = write_addr | (write_select[v] ? tail_q[v] : 7'd0);
    end
    write_enable = |write;
    write_word = {60'd0, msg_vc, msg_data};
  end

  // Pick a VC with a message and an inject credit, round robin
  logic [NUM_VC-1:0] request;
  logic [NUM_VC-1:0] upper;
  logic [NUM_VC-1:0] grant;
  logic              read_enable;
  logic [6:0]        read_addr;
  logic [2:0]        read_vc;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      request[v] = holds_q[v] && credited_q[v];
    end
    upper = request & rr_mask_q;
    grant = '0;
    for (int v = NUM_VC - 1; v >= 0; v--) begin
      if ((upper != '0) ? upper[v] : request[v]) begin
        grant = '0;
        grant[v] = 1'b1;
      end
    end
    read_enable = |grant;
    read_addr = 7'd0;
    read_vc = 3'd0;
    for (int v = 0; v < NUM_VC; v++) begin
      read_addr = read_addr | (grant[v] ? head_q[v] : 7'd0);
      read_vc = read_vc | (grant[v] ? 3'(v) : 3'd0);
    end
  end

  // Pointers, occupancy and credits
  // The counts step by one at most, so both neighbours and the nonzero flags are formed from the registers and the
  // late grant only selects among them.
  logic [7:0] count_up   [NUM_VC];
  logic [7:0] count_down [NUM_VC];
  logic [7:0] credit_up   [NUM_VC];
  logic [7:0] credit_down [NUM_VC];
  logic [NUM_VC-1:0] count_one;
  logic [NUM_VC-1:0] credit_one;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      count_up[v] = count_q[v] + 8'd1;
      count_down[v] = count_q[v] - 8'd1;
      credit_up[v] = credit_q[v] + 8'd1;
      credit_down[v] = credit_q[v] - 8'd1;
      count_one[v] = count_q[v] == 8'd1;
      credit_one[v] = credit_q[v] == 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VC; v++) begin
      if (rst) begin
        head_q[v] <= 7'(v * DEFAULT_SIZE);
        tail_q[v] <= 7'(v * DEFAULT_SIZE);
        count_q[v] <= 8'd0;
        credit_q[v] <= 8'd0;
        holds_q[v] <= 1'b0;
        credited_q[v] <= 1'b0;
      end else begin
        case ({write[v], grant[v]})
          2'b10: count_q[v] <= count_up[v];
          2'b01: count_q[v] <= count_down[v];
          default: count_q[v] <= count_q[v];
        endcase
        case ({credit_in_q[v], grant[v]})
          2'b10: credit_q[v] <= credit_up[v];
          2'b01: credit_q[v] <= credit_down[v];
          default: credit_q[v] <= credit_q[v];
        endcase
        holds_q[v] <= write[v] || (holds_q[v] && !(grant[v] && count_one[v]));
        credited_q[v] <= credit_in_q[v] || (credited_q[v] && !(grant[v] && credit_one[v]));
        // Move an empty queue to its base, so a new size takes effect.
        if (!write[v] && (count_q[v] == 8'd0 || (count_q[v] == 8'd1 && grant[v]))) begin
          head_q[v] <= base_q[v][6:0];
          tail_q[v] <= base_q[v][6:0];
        end else begin
          if (grant[v]) begin
            head_q[v] <= (head_q[v] == last_q[v][6:0]) ? base_q[v][6:0] : head_q[v] + 7'd1;
          end
          if (write[v]) begin
            tail_q[v] <= (tail_q[v] == last_q[v][6:0]) ? base_q[v][6:0] : tail_q[v] + 7'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in_q <= '0;
      read_q <= '0;
      rr_mask_q <= '1;
    end else begin
      credit_in_q <= ring_inj_credit;
      read_q <= grant;
      if (read_enable) begin
        for (int v = 0; v < NUM_VC; v++) begin
          rr_mask_q[v] <= 3'(v) > read_vc;
        end
      end
    end
  end

  // Advertised limits
  // A limit counts a message freed one cycle late. At restart the freed message is already out of count_q, so nothing is lost.
  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VC; v++) begin
      if (rst) begin
        limit_q[v] <= 8'd0;
      end else if (link_restart) begin
        limit_q[v] <= size[v] - count_q[v];
      end else begin
        limit_q[v] <= limit_q[v] + 8'(read_q[v]);
      end
    end
  end

  for (genvar v = 0; v < NUM_VC; v++) begin : g_limit
    assign adv_limit[8*v +: 8] = limit_q[v];
  end

  // Status
  always_ff @(posedge clk) begin
    logic empty;
    empty = !msg_valid;
    for (int v = 0; v < NUM_VC; v++) begin
      empty = empty && count_q[v] == 8'd0;
    end
    if (rst) begin
      rx_empty <= 1'b1;
      protocol_error <= 1'b0;
    end else begin
      rx_empty <= empty;
      protocol_error <= msg_valid && !write_enable;
    end
  end

  // Buffer columns
  logic [639:0] read_word;

  lls_rf_128x64 u_mem_c0 (
    .wclk  (clk),
    .wen   (write_enable),
    .waddr (write_addr),
    .wdata (write_word[63:0]),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .ren   (read_enable),
    .raddr (read_addr),
    .rdata (read_word[63:0])
  );

  lls_rf_128x64 u_mem_c1 (
    .wclk  (clk),
    .wen   (write_enable),
    .waddr (write_addr),
    .wdata (write_word[127:64]),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .ren   (read_enable),
    .raddr (read_addr),
    .rdata (read_word[127:64])
  );

  lls_rf_128x64 u_mem_c2 (
    .wclk  (clk),
    .wen   (write_enable),
    .waddr (write_addr),
    .wdata (write_word[191:128]),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .ren   (read_enable),
    .raddr (read_addr),
    .rdata (read_word[191:128])
  );

  lls_rf_128x64 u_mem_c3 (
    .wclk  (clk),
    .wen   (write_enable),
    .waddr (write_addr),
    .wdata (write_word[255:192]),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .ren   (read_enable),
    .raddr (read_addr),
    .rdata (read_word[255:192])
  );

  lls_rf_128x64 u_mem_c4 (
    .wclk  (clk),
    .wen   (write_enable),
    .waddr (write_addr),
    .wdata (write_word[319:256]),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .ren   (read_enable),
    .raddr (read_addr),
    .rdata (read_word[319:256])
  );

  lls_rf_128x64 u_mem_c5 (
    .wclk  (clk),
    .wen   (write_enable),
    .waddr (write_addr),
    .wdata (write_word[383:320]),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .ren   (read_enable),
    .raddr (read_addr),
    .rdata (read_word[383:320])
  );

  lls_rf_128x64 u_mem_c6 (
    .wclk  (clk),
    .wen   (write_enable),
    .waddr (write_addr),
    .wdata (write_word[447:384]),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .ren   (read_enable),
    .raddr (read_addr),
    .rdata (read_word[447:384])
  );

  lls_rf_128x64 u_mem_c7 (
    .wclk  (clk),
    .wen   (write_enable),
    .waddr (write_addr),
    .wdata (write_word[511:448]),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .ren   (read_enable),
    .raddr (read_addr),
    .rdata (read_word[511:448])
  );

  lls_rf_128x64 u_mem_c8 (
    .wclk  (clk),
    .wen   (write_enable),
    .waddr (write_addr),
    .wdata (write_word[575:512]),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .ren   (read_enable),
    .raddr (read_addr),
    .rdata (read_word[575:512])
  );

  lls_rf_128x64 u_mem_c9 (
    .wclk  (clk),
    .wen   (write_enable),
    .waddr (write_addr),
    .wdata (write_word[639:576]),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .ren   (read_enable),
    .raddr (read_addr),
    .rdata (read_word[639:576])
  );

  // Read register and inject port register
  logic         read1_valid_q;
  logic [2:0]   read1_vc_q;
  logic         read2_valid_q;
  logic [2:0]   read2_vc_q;
  logic [575:0] read2_msg_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read1_valid_q <= 1'b0;
      read2_valid_q <= 1'b0;
      ring_inj_valid <= 1'b0;
    end else begin
      read1_valid_q <= read_enable;
      read2_valid_q <= read1_valid_q;
      ring_inj_valid <= read2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read1_vc_q <= read_vc;
    // Take the injected VC from the entry, which stored it with the message
    if (read1_valid_q) begin
      read2_vc_q <= read_word[578:576];
      read2_msg_q <= read_word[575:0];
    end
    if (read2_valid_q) begin
      ring_inj_vc <= {1'b0, read2_vc_q};
      ring_inj_msg <= read2_msg_q;
    end
  end

  // Invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      a_entry_vc: assert (!read1_valid_q || read_word[579:576] == {1'b0, read1_vc_q});
      a_no_collision: assert (!(write_enable && read_enable) || write_addr != read_addr);
    end
  end

  for (genvar v = 0; v < NUM_VC; v++) begin : g_check
    always_ff @(posedge clk) begin
      if (!rst) begin
        a_occupancy: assert (count_q[v] <= size[v]);
        a_write_in_region: assert (!write[v] || (write_addr >= base_q[v][6:0] && write_addr <= last_q[v][6:0]));
        a_inject_credit: assert (!(credit_in_q[v] && credit_q[v] == 8'hFF));
        a_holds: assert (holds_q[v] == (count_q[v] != 8'd0) && credited_q[v] == (credit_q[v] != 8'd0));
      end
    end
  end

endmodule
