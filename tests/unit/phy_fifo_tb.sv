// PHY FIFO unit test

module phy_fifo_tb #(
  parameter int WR_PERIOD_PS = 709,
  parameter int RD_PERIOD_PS = 1000,
  parameter int RESET_NS = 20
);

  localparam int MAX_WORDS = 1 << 20;
  localparam longint RESET_MARGIN_PS = 10_000;

  logic         wr_clk = 1'b0;
  logic         rd_clk = 1'b0;
  logic         wr_rst_n = 1'b0;
  logic         rd_rst_n = 1'b0;
  logic         wr_rst;
  logic         rd_rst;
  logic         wr_valid = 1'b0;
  logic [639:0] wr_data = '0;
  logic         wr_ready;
  logic [6:0]   wr_count;
  logic         rd_ready = 1'b0;
  logic         rd_valid;
  logic [639:0] rd_data;

  int unsigned  next_seq = 0;
  int           last_seq = -1;
  longint       push_time [MAX_WORDS];
  longint       reset_start [$];
  bit           checking = 1'b0;
  int           errors = 0;
  int           pushes = 0;
  int           pops = 0;
  int           gaps = 0;
  int           write_percent = 0;
  int           read_percent = 0;
  int           wr_far_reset_cycles = 0;
  int           rd_far_reset_cycles = 0;

  lls_reset_sync u_wr_rst_sync (.clk(wr_clk), .rst_n_in(wr_rst_n), .scan_mode(1'b0), .rst_out(wr_rst));
  lls_reset_sync u_rd_rst_sync (.clk(rd_clk), .rst_n_in(rd_rst_n), .scan_mode(1'b0), .rst_out(rd_rst));

  lls_phy_fifo dut (
    .wr_clk, .wr_rst, .wr_valid, .wr_data, .wr_ready, .wr_count,
    .rd_clk, .rd_rst, .rd_ready, .rd_valid, .rd_data
  );

  // Run the two clocks from unrelated phases
  initial begin
    #137ps;
    forever begin
      #(RD_PERIOD_PS / 2 * 1ps) rd_clk = ~rd_clk;
      #((RD_PERIOD_PS - RD_PERIOD_PS / 2) * 1ps) rd_clk = ~rd_clk;
    end
  end

  initial begin
    forever begin
      #(WR_PERIOD_PS / 2 * 1ps) wr_clk = ~wr_clk;
      #((WR_PERIOD_PS - WR_PERIOD_PS / 2) * 1ps) wr_clk = ~wr_clk;
    end
  end

  function automatic logic [639:0] flit_of(int unsigned seq);
    logic [639:0] flit;
    for (int c = 0; c < 10; c++) begin
      flit[64*c +: 64] = {seq, seq * 32'h9E37_79B1 + 32'(c)};
    end
    return flit;
  endfunction

  function automatic bit reset_between(longint from_ps, longint to_ps);
    foreach (reset_start[i]) begin
      if (reset_start[i] >= from_ps && reset_start[i] <= to_ps) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Count pushes and offer the next flit
  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      push_time[next_seq] = $time;
      next_seq = next_seq + 1;
      pushes = pushes + 1;
    end
    if (checking && wr_count > 7'd64) begin
      $display("ERROR: wr_count %0d above 64 at %0t", wr_count, $time);
      errors++;
    end
    if (wr_rst && wr_ready) begin
      $display("ERROR: write side ready during its own reset at %0t", $time);
      errors++;
    end
    wr_far_reset_cycles = dut.rd_reset ? wr_far_reset_cycles + 1 : 0;
    if (wr_far_reset_cycles > 4 && wr_ready) begin
      $display("ERROR: write side ready during read-side reset at %0t", $time);
      errors++;
    end
    wr_valid <= ($urandom_range(99) < write_percent);
    wr_data <= flit_of(next_seq);
  end

  // Check order, loss and duplicates
  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      int seq;
      seq = int'(rd_data[639:608]);
      pops = pops + 1;
      if (rd_data != flit_of(rd_data[639:608])) begin
        $display("ERROR: corrupted flit %0d at %0t", seq, $time);
        errors++;
      end else if (seq <= last_seq) begin
        $display("ERROR: flit %0d after %0d (duplicate or reordered) at %0t", seq, last_seq, $time);
        errors++;
      end else if (seq >= int'(next_seq)) begin
        $display("ERROR: flit %0d never written at %0t", seq, $time);
        errors++;
      end else begin
        if (seq != last_seq + 1) begin
          if (!reset_between(push_time[last_seq + 1] - RESET_MARGIN_PS, $time)) begin
            $display("ERROR: flits %0d to %0d lost outside a reset at %0t", last_seq + 1, seq - 1, $time);
            errors++;
          end
          gaps++;
        end
        foreach (reset_start[i]) begin
          if (push_time[seq] < reset_start[i] && $time > reset_start[i] + RESET_MARGIN_PS) begin
            $display("ERROR: flit %0d survived the reset at %0t", seq, reset_start[i]);
            errors++;
            break;
          end
        end
        last_seq = seq;
      end
    end
    if (rd_rst && rd_valid) begin
      $display("ERROR: read side valid during its own reset at %0t", $time);
      errors++;
    end
    rd_far_reset_cycles = dut.wr_reset ? rd_far_reset_cycles + 1 : 0;
    if (rd_far_reset_cycles > 4 && rd_valid) begin
      $display("ERROR: read side valid during write-side reset at %0t", $time);
      errors++;
    end
    rd_ready <= ($urandom_range(99) < read_percent);
  end

  task automatic pulse_reset(int side, int length_ns);
    reset_start.push_back($time);
    if (side != 1) wr_rst_n = 1'b0;
    if (side != 0) rd_rst_n = 1'b0;
    #(length_ns * 1ns);
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
  endtask

  int window_cycles;
  int count_start;
  int slow_period;
  real rate;

  initial begin
    $display("phy_fifo_tb: write clock %0d ps, read clock %0d ps, reset %0d ns", WR_PERIOD_PS, RD_PERIOD_PS, RESET_NS);

    // Start in reset from a random state
    #(20ns);
    checking = 1'b1;
    #(40ns);
    reset_start.push_back(0);
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;

    $display("random traffic without resets");
    write_percent = 70;
    read_percent = 70;
    #(20us);
    if (gaps != 0) errors++;

    $display("random traffic with 60 resets at %0d ns and longer", RESET_NS);
    write_percent = 85;
    read_percent = 85;
    for (int i = 0; i < 60; i++) begin
      #($urandom_range(400, 30) * 1ns + $urandom_range(999) * 1ps);
      pulse_reset(i % 3, (i % 2 == 0) ? RESET_NS : RESET_NS + int'($urandom_range(60)));
    end
    #(2us);
    $display("  %0d pushes, %0d pops, %0d gaps after resets", pushes, pops, gaps);

    $display("fill with the reader stopped");
    read_percent = 0;
    write_percent = 100;
    #(400ns);
    if (wr_ready || wr_count != 7'd64) begin
      $display("ERROR: full FIFO shows ready %0b count %0d", wr_ready, wr_count);
      errors++;
    end
    if (int'(next_seq) - last_seq - 1 != 65) begin
      $display("ERROR: %0d flits held when full, expected 65", int'(next_seq) - last_seq - 1);
      errors++;
    end
    read_percent = 100;

    $display("throughput with both sides always active");
    #(1us);
    slow_period = (WR_PERIOD_PS > RD_PERIOD_PS) ? WR_PERIOD_PS : RD_PERIOD_PS;
    window_cycles = 4000;
    count_start = (WR_PERIOD_PS > RD_PERIOD_PS) ? pushes : pops;
    #(window_cycles * slow_period * 1ps);
    rate = real'(((WR_PERIOD_PS > RD_PERIOD_PS) ? pushes : pops) - count_start) / real'(window_cycles);
    $display("FIGURE fifo_rate_permille %0d", int'(rate * 1000.0));
    if (rate < 0.995) begin
      $display("ERROR: %0.3f flits per slow-clock cycle, expected one", rate);
      errors++;
    end

    $display("drain");
    write_percent = 0;
    #(1us);
    if (last_seq != int'(next_seq) - 1 || rd_valid || wr_count != 7'd0) begin
      $display("ERROR: drain ended at flit %0d of %0d, valid %0b, count %0d", last_seq, next_seq, rd_valid, wr_count);
      errors++;
    end

    $display("%0d pushes, %0d pops, %0d errors", pushes, pops, errors);
    if (errors == 0) begin
      $display("PASS phy_fifo_tb");
    end else begin
      $display("FAIL phy_fifo_tb");
    end
    $finish;
  end

endmodule
