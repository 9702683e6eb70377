// Transmit link and replay unit test

module lls_tx_link_tb;

  parameter int NUM_VC = 8;
  parameter int CHANNEL_DELAY = 60;
  parameter int DROP_PERMILLE = 5;
  parameter int CYCLES = 20000;
  parameter int SEED = 1;

  localparam int PHY_STEP = 709;
  localparam logic [1:0] TYPE_CONTROL = 2'd0;
  localparam logic [1:0] TYPE_SEQUENCED = 2'd1;
  localparam logic [1:0] TYPE_INIT = 2'd2;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic                flit_valid;
  logic [7:0]          flit_slot_map;
  logic [511:0]        flit_slots;
  logic [41:0]         flit_updates;
  logic                flit_ready;
  logic                link_run;
  logic                link_restart;
  logic                init_seen;
  logic [9:0]          rx_expected_seq;
  logic                nak_request;
  logic                nak_sent;
  logic                ack_valid;
  logic [9:0]          ack_seq;
  logic                ack_nak;
  logic [NUM_VC*8-1:0] adv_limit;
  logic                link_enable;
  logic [15:0]         replay_timeout;
  logic                replay_active;
  logic                replay_start;
  logic                protocol_error;
  logic                fifo_wr_valid;
  logic [639:0]        fifo_wr_flit;
  logic [6:0]          fifo_wr_count;
  logic                fifo_wr_ready;
  logic                fifo_streaming;
  bit                  popped;
  bit                  popped_before;

  lls_tx_link #(.NUM_VC(NUM_VC)) dut (
    .clk             (clk),
    .rst             (rst),
    .flit_valid      (flit_valid),
    .flit_slot_map   (flit_slot_map),
    .flit_slots      (flit_slots),
    .flit_updates    (flit_updates),
    .flit_ready      (flit_ready),
    .link_run        (link_run),
    .link_restart    (link_restart),
    .init_seen       (init_seen),
    .rx_expected_seq (rx_expected_seq),
    .nak_request     (nak_request),
    .nak_sent        (nak_sent),
    .ack_valid       (ack_valid),
    .ack_seq         (ack_seq),
    .ack_nak         (ack_nak),
    .adv_limit       (adv_limit),
    .link_enable     (link_enable),
    .tx_fifo_limit   (4'd8),
    .replay_timeout  (replay_timeout),
    .replay_active   (replay_active),
    .replay_start    (replay_start),
    .protocol_error  (protocol_error),
    .fifo_wr_valid   (fifo_wr_valid),
    .fifo_wr_flit    (fifo_wr_flit),
    .fifo_wr_count   (fifo_wr_count),
    .fifo_streaming  (fifo_streaming),
    .fifo_wr_ready   (fifo_wr_ready)
  );

  // Bench state
  int           cycle = 0;
  int           errors = 0;
  int           sending = 0;
  int           blackout = 0;
  int           next_body = 0;
  int           delivered = 0;
  logic [639:0] fifo [$];
  logic [639:0] channel [$];
  int           channel_time [$];
  int           ack_time [$];
  logic [10:0]  ack_event [$];
  int           phy_phase = 0;
  logic [9:0]   remote_expected = '0;
  bit           remote_nak_pending = 1'b0;
  bit           remote_init_seen = 1'b0;
  int           init_flits = 0;
  int           init_seen_flits = 0;
  int           control_flits = 0;
  int           sequenced_flits = 0;
  int           bad_crc_flits = 0;
  int           naks_in_headers = 0;
  int           replays = 0;
  int           window_start = 0;
  int           window_end = 0;
  int           window_phy_cycles = 0;
  int           window_sequenced = 0;
  int           refused_writes = 0;
  int           disabled_cycles = 0;
  int           run_low_cycles = 0;
  int           session_takes = 0;
  int           body_of_seq [1024];
  int           left_in_replay = 0;
  bit           rst_q = 1'b1;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 10)
      $display("tx_link_tb: cycle %0d: %s", cycle, text);
  endfunction

  function automatic logic [31:0] serial_crc(input logic [607:0] flit);
    logic [31:0] value;
    value = 32'hFFFF_FFFF;
    for (int i = 607; i >= 0; i--)
      value = {value[30:0], 1'b0} ^ ((value[31] ^ flit[i]) ? 32'h04C1_1DB7 : 32'h0);
    return value;
  endfunction

  function automatic logic [511:0] body_slots(input int body);
    logic [511:0] slots;
    for (int w = 0; w < 16; w++)
      slots[32*w +: 32] = 32'(body) * 32'h9E37_79B9 + 32'(w);
    return slots;
  endfunction

  // Flit source
  always @(posedge clk) begin
    if (rst) begin
      flit_valid <= 1'b0;
    end else begin
      int body;

      // Record which body each sequence number carries in this session
      if (link_restart) begin
        session_takes = 0;
        foreach (body_of_seq[s])
          body_of_seq[s] = -1;
      end
      if (flit_valid && flit_ready) begin
        body_of_seq[session_takes % 1024] = next_body;
        session_takes++;
      end

      body = (flit_valid && flit_ready) ? next_body + 1 : next_body;
      next_body = body;
      flit_valid <= sending != 0;
      flit_slot_map <= 8'hAA;
      flit_slots <= body_slots(body);
      flit_updates <= {21'd0, 8'(body), 3'd0, 9'(body), 1'b1};
    end
  end

  // Transmit FIFO, PHY and channel
  always @(posedge clk) begin
    cycle++;
    if (fifo_wr_valid && !fifo_wr_ready)
      refused_writes++;
    else if (fifo_wr_valid)
      fifo.push_back(fifo_wr_flit);
    disabled_cycles = link_enable ? 0 : disabled_cycles + 1;
    if (fifo_wr_valid && disabled_cycles > 1)
      fail("FIFO write with link_enable 0");
    if (rst && rst_q && fifo_wr_valid)
      fail("FIFO write during reset");
    rst_q = rst;

    // Check that no flit of an ended session is written
    run_low_cycles = link_run ? 0 : run_low_cycles + 1;
    if (fifo_wr_valid && fifo_wr_flit[1:0] != TYPE_INIT && run_low_cycles > 1)
      fail("control or sequenced flit written out of run");
    if (fifo_wr_valid && fifo_wr_flit[1:0] == TYPE_SEQUENCED) begin
      int body;
      body = body_of_seq[fifo_wr_flit[11:2]];
      if (body < 0 || fifo_wr_flit[607:96] != body_slots(body))
        fail($sformatf("sequenced flit %0d written, but not taken in this session", fifo_wr_flit[11:2]));
    end
    if (fifo_wr_valid && fifo_wr_flit[1:0] == TYPE_CONTROL && 10'(session_takes - int'(fifo_wr_flit[11:2])) > 10'd4)
      fail($sformatf("control flit with sequence %0d written after %0d takes in this session", fifo_wr_flit[11:2], session_takes));

    popped = 1'b0;
    phy_phase += PHY_STEP;
    if (phy_phase >= 1000) begin
      phy_phase -= 1000;
      if (cycle >= window_start && cycle < window_end)
        window_phy_cycles++;
      if (fifo.size() != 0) begin
        logic [639:0] flit;
        popped = 1'b1;
        flit = fifo.pop_front();
        if (cycle >= window_start && cycle < window_end && flit[1:0] == TYPE_SEQUENCED)
          window_sequenced++;
        if (blackout == 0 && $urandom_range(999) >= DROP_PERMILLE) begin
          if ($urandom_range(999) < DROP_PERMILLE)
            flit[300] = !flit[300];
          channel.push_back(flit);
          channel_time.push_back(cycle + CHANNEL_DELAY);
        end
      end
    end
    fifo_wr_count <= 7'(fifo.size());
    fifo_streaming <= popped || popped_before;
    popped_before = popped;
  end

  // Remote receiver
  always @(posedge clk) begin
    if (channel.size() != 0 && channel_time[0] <= cycle) begin
      logic [639:0] flit;
      bit nak;
      void'(channel_time.pop_front());
      flit = channel.pop_front();
      nak = 1'b0;
      if (flit[639:608] != serial_crc(flit[607:0])) begin
        bad_crc_flits++;
        if (link_run && !remote_nak_pending) begin
          nak = 1'b1;
          remote_nak_pending = 1'b1;
        end
      end else begin
        if (flit[22])
          naks_in_headers++;
        if (flit[95:85] != '0)
          fail("reserved header bits set");
        if (flit[21:12] != rx_expected_seq && flit[1:0] != TYPE_INIT)
          fail("ack field differs from rx_expected_seq");
        if (flit[33:26] != 8'(flit[25:23] * 8'd3 + 8'd1))
          fail("credit limit does not belong to credit_vc");
        case (flit[1:0])
          TYPE_INIT: begin
            init_flits++;
            if (flit[11:2] != '0 || flit[41:34] != '0)
              fail("initialization flit with sequence or slots");
            if (flit[84])
              init_seen_flits++;
          end
          TYPE_CONTROL: begin
            control_flits++;
            if (flit[11:2] != remote_expected && !remote_nak_pending) begin
              nak = 1'b1;
              remote_nak_pending = 1'b1;
            end
          end
          TYPE_SEQUENCED: begin
            sequenced_flits++;
            if (flit[11:2] == remote_expected) begin
              if (flit[607:96] != body_slots(delivered) || flit[41:34] != 8'hAA || flit[51:43] != 9'(delivered))
                fail($sformatf("flit %0d delivered with the wrong body", delivered));
              delivered++;
              remote_expected++;
              remote_nak_pending = 1'b0;
            end else if (10'(flit[11:2] - remote_expected) < 10'd512 && !remote_nak_pending) begin
              nak = 1'b1;
              remote_nak_pending = 1'b1;
            end
          end
          default: fail("reserved flit type");
        endcase
      end
      if (link_run) begin
        ack_time.push_back(cycle + CHANNEL_DELAY);
        ack_event.push_back({nak, remote_expected});
      end
    end
  end

  // Return acknowledgments
  always @(posedge clk) begin
    if (ack_time.size() != 0 && ack_time[0] <= cycle && blackout == 0) begin
      logic [10:0] event_value;
      void'(ack_time.pop_front());
      event_value = ack_event.pop_front();
      ack_valid <= 1'b1;
      ack_seq <= event_value[9:0];
      ack_nak <= event_value[10];
    end else begin
      if (blackout != 0 && ack_time.size() != 0 && ack_time[0] <= cycle) begin
        void'(ack_time.pop_front());
        void'(ack_event.pop_front());
      end
      ack_valid <= 1'b0;
      ack_nak <= 1'b0;
    end
    if (replay_start)
      replays++;
    if (protocol_error)
      fail("ack out of range flagged");
  end

  // NAK request handshake: drop the request two cycles after nak_sent
  int nak_drop = 0;

  always @(posedge clk) begin
    if (nak_sent)
      nak_drop = 3;
    if (nak_drop != 0) begin
      nak_drop--;
      if (nak_drop == 0)
        nak_request <= 1'b0;
    end
  end

  for (genvar v = 0; v < NUM_VC; v++) begin : g_limit
    assign adv_limit[8*v +: 8] = 8'(v * 3 + 1);
  end

  // Empty the channel and enter run as the receive link does
  // Run rises together with the one-cycle link_restart pulse.
  task automatic enter_run();
    fifo.delete();
    channel.delete();
    channel_time.delete();
    ack_time.delete();
    ack_event.delete();
    remote_expected = '0;
    remote_nak_pending = 1'b0;
    nak_request <= 1'b0;
    delivered = next_body;
    link_run <= 1'b1;
    link_restart <= 1'b1;
    @(posedge clk);
    link_restart <= 1'b0;
    blackout = 0;
  endtask

  // Stop the source and start the link again
  task automatic restart_link(input bit with_reset);
    sending = 0;
    repeat (10) @(posedge clk);
    blackout = 1;
    link_run <= 1'b0;
    if (with_reset) begin
      init_seen <= 1'b0;
      rst <= 1'b1;
      repeat (5) @(posedge clk);
      rst <= 1'b0;
      @(posedge clk);
      if (fifo_wr_valid || flit_ready)
        fail("transfer in the first cycle after reset");
      repeat (50) @(posedge clk);
      init_seen <= 1'b1;
      repeat (50) @(posedge clk);
    end else begin
      @(posedge clk);
    end
    enter_run();
    sending = 1;
  endtask

  // Leave run for a few cycles with the source still valid
  // Wait for a replay first, so that replay reads are in flight as well.
  task automatic leave_run(input int gap);
    int waited;
    waited = 0;
    while (!replay_active && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    repeat ($urandom_range(3)) @(posedge clk);
    if (replay_active)
      left_in_replay++;
    blackout = 1;
    link_run <= 1'b0;
    repeat (gap) @(posedge clk);
    enter_run();
  endtask

  initial begin
    int permille;
    void'($urandom(SEED));
    link_run = 1'b0;
    link_restart = 1'b0;
    init_seen = 1'b0;
    foreach (body_of_seq[s])
      body_of_seq[s] = -1;
    rx_expected_seq = 10'd0;
    nak_request = 1'b0;
    ack_valid = 1'b0;
    ack_nak = 1'b0;
    link_enable = 1'b1;
    replay_timeout = 16'd300;
    fifo_wr_ready = 1'b1;
    fifo_wr_count = '0;
    fifo_streaming = 1'b0;

    // Initialization flits
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    $display("tx_link_tb: initialization");
    repeat (200) @(posedge clk);
    init_seen <= 1'b1;
    repeat (200) @(posedge clk);
    $display("tx_link_tb: %0d initialization flits, %0d with init_seen", init_flits, init_seen_flits);
    if (init_flits == 0 || init_seen_flits == 0)
      fail("initialization flits missing");

    // Enter run with traffic, drops and corruption
    $display("tx_link_tb: run, %0d permille dropped and %0d permille corrupted", DROP_PERMILLE, DROP_PERMILLE);
    link_run <= 1'b1;
    link_restart <= 1'b1;
    @(posedge clk);
    link_restart <= 1'b0;
    sending = 1;
    repeat (CYCLES / 2) @(posedge clk);

    // Request one NAK and count headers that carry it
    $display("tx_link_tb: NAK request");
    naks_in_headers = 0;
    nak_request <= 1'b1;
    repeat (400) @(posedge clk);
    if (naks_in_headers != 1)
      fail($sformatf("%0d headers carried one NAK request", naks_in_headers));

    // Refused FIFO writes, recovered by replay
    $display("tx_link_tb: FIFO not ready");
    fifo_wr_ready <= 1'b0;
    repeat (40) @(posedge clk);
    fifo_wr_ready <= 1'b1;
    repeat (1000) @(posedge clk);
    $display("tx_link_tb: %0d writes refused", refused_writes);
    if (refused_writes == 0)
      fail("no write met the FIFO not ready");

    // Link disabled in mid-traffic
    $display("tx_link_tb: link_enable 0");
    link_enable <= 1'b0;
    repeat (100) @(posedge clk);
    link_enable <= 1'b1;
    repeat (1000) @(posedge clk);

    // Restart and reset in mid-traffic
    $display("tx_link_tb: link_restart in mid-traffic");
    restart_link(1'b0);
    repeat (1500) @(posedge clk);
    $display("tx_link_tb: reset in mid-traffic");
    restart_link(1'b1);
    repeat (1500) @(posedge clk);

    // Leave run and enter it again after 1 to 6 cycles
    $display("tx_link_tb: link leaves run in mid-traffic");
    for (int gap = 1; gap <= 6; gap++) begin
      leave_run(gap);
      repeat (800) @(posedge clk);
    end
    $display("tx_link_tb: left run 6 times, %0d of them during a replay", left_in_replay);
    if (left_in_replay == 0)
      fail("the link never left run during a replay");

    // Blackout longer than the timeout
    $display("tx_link_tb: channel blackout");
    blackout = 1;
    repeat (500) @(posedge clk);
    blackout = 0;
    repeat (2000) @(posedge clk);

    // Measure sequenced flits per PHY cycle
    $display("tx_link_tb: measured window");
    window_start = cycle + 1000;
    window_end = cycle + CYCLES / 2;
    repeat (CYCLES / 2) @(posedge clk);
    permille = (window_phy_cycles == 0) ? 0 : (1000 * window_sequenced) / window_phy_cycles;
    $display("tx_link_tb: FIGURE sequenced_flit_permille %0d (%0d of %0d PHY cycles)", permille, window_sequenced, window_phy_cycles);

    // Drain
    sending = 0;
    repeat (3000) @(posedge clk);
    $display("tx_link_tb: %0d delivered of %0d built, %0d sequenced, %0d control, %0d init, %0d bad CRC, %0d replays",
             delivered, next_body, sequenced_flits, control_flits, init_flits, bad_crc_flits, replays);
    if (delivered != next_body)
      fail("not every flit was delivered");
    if (replays == 0)
      fail("no replay happened");

    if (errors == 0)
      $display("PASS lls_tx_link_tb");
    else
      $display("FAIL lls_tx_link_tb: %0d errors", errors);
    $finish;
  end

endmodule
