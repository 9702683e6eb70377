// Receive path unit test
`timescale 1ns/1ps
module rx_path_tb;

  localparam int NUM_VC = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.3545 clk = !clk;

  // Show-ahead receive FIFO
  logic [639:0] fifo_mem [4096];
  int           fifo_head = 0;
  int           fifo_tail = 0;
  logic         fifo_rd_valid;
  logic [639:0] fifo_rd_flit;
  logic         fifo_rd_ready;
  int           pops = 0;

  assign fifo_rd_valid = fifo_head != fifo_tail;
  assign fifo_rd_flit = fifo_mem[fifo_head % 4096];

  always @(posedge clk) begin
    if (fifo_rd_valid && fifo_rd_ready) begin
      fifo_head <= fifo_head + 1;
      pops <= pops + 1;
    end
  end

  // Units
  logic                link_enable = 1'b1;
  logic                link_run;
  logic                link_restart;
  logic                init_seen;
  logic [9:0]          rx_expected_seq;
  logic                nak_request;
  logic                nak_sent = 1'b0;
  logic                ack_valid;
  logic [9:0]          ack_seq;
  logic                ack_nak;
  logic                credit_valid;
  logic [2:0]          credit_vc;
  logic [7:0]          credit_limit;
  logic [41:0]         pool_updates;
  logic                flit_valid;
  logic                flit_first;
  logic [7:0]          flit_slot_map;
  logic [511:0]        flit_slots;
  logic [2:0]          flit_bound;
  logic                flit_ready;
  logic                next_valid;
  logic                next_line_start;
  logic [511:0]        next_slots;
  logic                next_ready;
  logic                link_crc_error;
  logic                link_protocol_error;
  logic                msg_valid;
  logic [3:0]          msg_vc;
  logic [575:0]        msg_data;
  logic                unpack_protocol_error;
  logic [NUM_VC*8-1:0] region_size;
  logic [NUM_VC*8-1:0] adv_limit;
  logic                rx_empty;
  logic                buffer_protocol_error;
  logic                ring_inj_valid;
  logic [3:0]          ring_inj_vc;
  logic [575:0]        ring_inj_msg;
  logic [NUM_VC-1:0]   ring_inj_credit = '0;
  logic                ring_crd_valid;
  logic [8:0]          ring_crd_agent;
  logic [63:0]         ring_crd_count;
  logic                ring_crd_credit = 1'b0;

  for (genvar v = 0; v < NUM_VC; v++) begin : g_size
    assign region_size[8*v +: 8] = 8'(128 / NUM_VC);
  end

  lls_rx_link #(.NUM_VC(NUM_VC)) u_rx_link (
    .clk             (clk),
    .rst             (rst),
    .fifo_rd_valid   (fifo_rd_valid),
    .fifo_rd_flit    (fifo_rd_flit),
    .fifo_rd_ready   (fifo_rd_ready),
    .link_enable     (link_enable),
    .link_run        (link_run),
    .link_restart    (link_restart),
    .init_seen       (init_seen),
    .rx_expected_seq (rx_expected_seq),
    .nak_request     (nak_request),
    .nak_sent        (nak_sent),
    .ack_valid       (ack_valid),
    .ack_seq         (ack_seq),
    .ack_nak         (ack_nak),
    .credit_valid    (credit_valid),
    .credit_vc       (credit_vc),
    .credit_limit    (credit_limit),
    .pool_updates    (pool_updates),
    .flit_valid      (flit_valid),
    .flit_first      (flit_first),
    .flit_slot_map   (flit_slot_map),
    .flit_slots      (flit_slots),
    .flit_bound      (flit_bound),
    .flit_ready      (flit_ready),
    .next_valid      (next_valid),
    .next_line_start (next_line_start),
    .next_slots      (next_slots),
    .next_ready      (next_ready),
    .crc_error       (link_crc_error),
    .protocol_error  (link_protocol_error)
  );

  lls_rx_unpacker u_unpacker (
    .clk             (clk),
    .rst             (rst),
    .flit_valid      (flit_valid),
    .flit_first      (flit_first),
    .flit_slot_map   (flit_slot_map),
    .flit_slots      (flit_slots),
    .flit_bound      (flit_bound),
    .flit_ready      (flit_ready),
    .next_valid      (next_valid),
    .next_line_start (next_line_start),
    .next_slots      (next_slots),
    .next_ready      (next_ready),
    .msg_valid       (msg_valid),
    .msg_vc          (msg_vc),
    .msg_data        (msg_data),
    .protocol_error  (unpack_protocol_error)
  );

  lls_rx_buffer #(.NUM_VC(NUM_VC)) u_rx_buffer (
    .clk             (clk),
    .rst             (rst),
    .msg_valid       (msg_valid),
    .msg_vc          (msg_vc),
    .msg_data        (msg_data),
    .link_enable     (link_enable),
    .link_restart    (link_restart),
    .region_size     (region_size),
    .adv_limit       (adv_limit),
    .rx_empty        (rx_empty),
    .protocol_error  (buffer_protocol_error),
    .ring_inj_valid  (ring_inj_valid),
    .ring_inj_vc     (ring_inj_vc),
    .ring_inj_msg    (ring_inj_msg),
    .ring_inj_credit (ring_inj_credit)
  );

  lls_credit_pool u_credit_pool (
    .clk             (clk),
    .rst             (rst),
    .pool_updates    (pool_updates),
    .ring_crd_valid  (ring_crd_valid),
    .ring_crd_agent  (ring_crd_agent),
    .ring_crd_count  (ring_crd_count),
    .ring_crd_credit (ring_crd_credit)
  );

  // Remote transmitter state
  logic [129:0] stream [$];
  logic [575:0] expected [8][$];
  logic [7:0]   started [8];
  int           pool_sent [512][8];
  int           pool_returned [512][8];
  logic [9:0]   tx_seq = 10'd0;
  int           serial = 0;
  int           errors = 0;
  int           crc_errors = 0;
  int           protocol_errors = 0;
  int           naks = 0;
  int           restarts = 0;
  int           acks = 0;
  int           inject_owed [NUM_VC];
  int           crd_owed = 4;
  int           written = 0;
  int           first_write = 0;
  int           last_write = 0;
  int           cycle = 0;
  int           absorbs = 0;
  int           queue_full = 0;

  // Count receive-buffer writes
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && msg_valid) begin
      if (written == 0) first_write <= cycle;
      last_write <= cycle;
      written <= written + 1;
    end
  end

  function automatic logic [639:0] make_flit(input logic [1:0] flit_type, input logic [9:0] seq, input logic [7:0] slot_map,
                                             input logic [511:0] slots, input logic [41:0] updates, input logic seen);
    logic [639:0] flit;
    logic [31:0]  crc;
    flit = '0;
    flit[1:0] = flit_type;
    flit[11:2] = seq;
    flit[21:12] = 10'($urandom);
    flit[22] = 1'b0;
    flit[25:23] = 3'($urandom);
    flit[33:26] = 8'($urandom);
    flit[41:34] = slot_map;
    flit[83:42] = updates;
    flit[84] = seen;
    flit[607:96] = slots;
    crc = 32'hFFFF_FFFF;
    for (int i = 607; i >= 0; i--) crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ flit[i]) ? 32'h04C1_1DB7 : 32'h0);
    flit[639:608] = crc;
    return flit;
  endfunction

  task automatic push_flit(input logic [639:0] flit);
    @(negedge clk);
    fifo_mem[fifo_tail % 4096] = flit;
    fifo_tail++;
  endtask

  // Queue one message in the slot stream, if the advertised limit allows
  function automatic bit add_message(input int vc, input bit line);
    logic [63:0]  header;
    logic [575:0] message;
    if (8'(adv_limit[8*vc +: 8] - started[vc]) == 8'd0) return 1'b0;
    header = {line, 31'($urandom), 32'(serial)};
    serial++;
    message = {512'd0, header};
    stream.push_back({2'd1, 60'd0, 4'(vc), header});
    if (line) begin
      for (int w = 0; w < 4; w++) begin
        logic [127:0] word;
        word = {$urandom, $urandom, $urandom, $urandom};
        message[64 + 128*w +: 128] = word;
        stream.push_back({2'd2, word});
      end
    end
    expected[vc].push_back(message);
    started[vc]++;
    return 1'b1;
  endfunction

  function automatic logic [41:0] random_updates();
    logic [20:0] first;
    logic [20:0] second;
    logic [8:0]  agent_a;
    logic [8:0]  agent_b;
    first = '0;
    second = '0;
    agent_a = 9'($urandom_range(31));
    agent_b = 9'($urandom_range(31));
    if ($urandom_range(99) < 50) first = {8'($urandom_range(1, 3)), 3'($urandom), agent_a, 1'b1};
    if ($urandom_range(99) < 30 && (!first[0] || agent_b[1:0] != agent_a[1:0])) second = {8'($urandom_range(1, 3)), 3'($urandom), agent_b, 1'b1};
    return {second, first};
  endfunction

  function automatic void count_updates(input logic [41:0] updates);
    if (updates[0]) pool_sent[updates[9:1]][updates[12:10]] += int'(updates[20:13]);
    if (updates[21]) pool_sent[updates[30:22]][updates[33:31]] += int'(updates[41:34]);
  endfunction

  // Take up to four slots from the stream into the next sequenced flit
  function automatic logic [639:0] next_flit(input logic [41:0] updates);
    return next_flit_part(4, updates);
  endfunction

  // Take at most count slots, leaving the rest of the flit empty
  function automatic logic [639:0] next_flit_part(input int count, input logic [41:0] updates);
    logic [7:0]   slot_map;
    logic [511:0] slots;
    slot_map = '0;
    slots = '0;
    for (int i = 0; i < count; i++) begin
      if (stream.size() != 0) begin
        logic [129:0] entry;
        entry = stream.pop_front();
        slot_map[2*i +: 2] = entry[129:128];
        slots[128*i +: 128] = entry[127:0];
      end
    end
    count_updates(updates);
    acks++;
    tx_seq++;
    return make_flit(2'd1, tx_seq - 10'd1, slot_map, slots, updates, 1'b0);
  endfunction

  // Observers
  always @(posedge clk) begin
    if (!rst) begin
      if (ring_inj_valid) begin
        int vc;
        vc = int'(ring_inj_vc);
        if (expected[vc].size() == 0) begin
          $display("FAIL: unexpected message on vc %0d", vc);
          errors++;
        end else begin
          if (ring_inj_msg !== expected[vc][0]) begin
            $display("FAIL: vc %0d message %0d, expected %0d", vc, ring_inj_msg[31:0], expected[vc][0][31:0]);
            errors++;
          end
          void'(expected[vc].pop_front());
        end
        inject_owed[vc]++;
      end
      if (ring_crd_valid) begin
        for (int v = 0; v < 8; v++) pool_returned[ring_crd_agent][v] += int'(ring_crd_count[8*v +: 8]);
        crd_owed++;
      end
      if (link_crc_error) crc_errors++;
      if (link_protocol_error || unpack_protocol_error || buffer_protocol_error) protocol_errors++;
      if (link_restart) restarts++;
      if (ack_valid) acks--;
      if (next_valid && next_ready) absorbs++;
      if (u_rx_link.queue_used_q == 2'd3) queue_full++;
    end
  end

  // Ring stop credits
  always @(negedge clk) begin
    for (int v = 0; v < NUM_VC; v++) begin
      if (!rst && inject_owed[v] > 0) begin
        inject_owed[v]--;
        ring_inj_credit[v] <= 1'b1;
      end else begin
        ring_inj_credit[v] <= 1'b0;
      end
    end
    if (!rst && crd_owed > 0) begin
      crd_owed--;
      ring_crd_credit <= 1'b1;
    end else begin
      ring_crd_credit <= 1'b0;
    end
  end

  // Transmitter side of the NAK handshake
  always @(posedge clk) begin
    nak_sent <= 1'b0;
    if (!rst && nak_request && !nak_sent) begin
      nak_sent <= 1'b1;
      naks <= naks + 1;
    end
  end

  // Queue a flit in the FIFO without waiting, so that flits staged together arrive back to back
  function automatic void stage_flit(input logic [639:0] flit);
    fifo_mem[fifo_tail % 4096] = flit;
    fifo_tail++;
  endfunction

  function automatic bit written_since(input int cycles_back);
    return written != 0 && last_write > cycle - cycles_back;
  endfunction

  task automatic settle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic expect_count(input string what, input int got, input int want);
    if (got != want) begin
      $display("FAIL: %s is %0d, expected %0d", what, got, want);
      errors++;
    end
  endtask

  task automatic fill_stream(input int messages, input int line_percent);
    for (int n = 0; n < messages; n++) begin
      void'(add_message($urandom_range(NUM_VC - 1), $urandom_range(99) < line_percent));
    end
  endtask

  task automatic check_delivered(input string phase);
    int left = 0;
    settle(300);
    for (int v = 0; v < 8; v++) left += expected[v].size();
    expect_count({phase, ": messages not delivered"}, left, 0);
    for (int a = 0; a < 512; a++) begin
      for (int v = 0; v < 8; v++) begin
        if (pool_sent[a][v] != pool_returned[a][v]) begin
          $display("FAIL: %s agent %0d vc %0d sent %0d returned %0d", phase, a, v, pool_sent[a][v], pool_returned[a][v]);
          errors++;
        end
      end
    end
    expect_count({phase, ": acknowledgments missing"}, acks, 0);
    $display("%s: checked, %0d errors so far", phase, errors);
  endtask

  initial begin
    logic [639:0] saved [8];
    logic [9:0]   resume;
    int           first_pop;
    int           cycles;

    for (int v = 0; v < NUM_VC; v++) begin
      inject_owed[v] = 4;
      started[v] = 8'd0;
    end
    for (int a = 0; a < 512; a++) for (int v = 0; v < 8; v++) begin
      pool_sent[a][v] = 0;
      pool_returned[a][v] = 0;
    end
    repeat (5) @(negedge clk);
    rst = 1'b0;
    settle(5);

    // Initialization handshake
    $display("initialization");
    push_flit(make_flit(2'd1, 10'd0, 8'd0, '0, '0, 1'b0));
    push_flit(make_flit(2'd2, 10'd0, 8'd0, '0, '0, 1'b0));
    settle(8);
    if (!init_seen || link_run) begin
      $display("FAIL: init_seen %0b link_run %0b after the first initialization flit", init_seen, link_run);
      errors++;
    end
    push_flit(make_flit(2'd2, 10'd0, 8'd0, '0, '0, 1'b1));
    settle(8);
    if (!link_run) begin
      $display("FAIL: link not in run");
      errors++;
    end
    expect_count("restarts", restarts, 1);
    expect_count("protocol errors", protocol_errors, 0);
    for (int v = 0; v < NUM_VC; v++) started[v] = 8'd0;
    tx_seq = 10'd0;

    // Traffic with control flits between sequenced ones
    $display("traffic");
    for (int n = 0; n < 600; n++) begin
      if (stream.size() < 8) fill_stream(2, 75);
      if ($urandom_range(99) < 15) begin
        acks++;
        push_flit(make_flit(2'd0, tx_seq, 8'd0, '0, '0, 1'b0));
      end else begin
        push_flit(next_flit(random_updates()));
      end
      if (n % 200 == 199) $display("  %0d flits", n + 1);
    end
    while (stream.size() != 0) push_flit(next_flit('0));
    check_delivered("traffic");
    expect_count("naks", naks, 0);
    expect_count("crc errors", crc_errors, 0);
    expect_count("protocol errors", protocol_errors, 0);

    // A corrupted flit, the flits after it, one NAK, then the replay and a duplicate
    $display("corrupted flit and replay");
    fill_stream(12, 75);
    resume = tx_seq;
    for (int k = 0; k < 6; k++) saved[k] = next_flit(random_updates());
    push_flit(saved[0]);
    push_flit(saved[1] ^ (640'd1 << 300));
    push_flit(saved[2]);
    push_flit(saved[3]);
    acks++;
    push_flit(make_flit(2'd0, tx_seq, 8'd0, '0, '0, 1'b0));
    settle(20);
    expect_count("naks after the loss", naks, 1);
    expect_count("expected sequence", int'(rx_expected_seq), int'(resume + 10'd1));
    for (int k = 1; k < 6; k++) push_flit(saved[k]);
    acks++;
    push_flit(saved[0]);
    acks += 2;
    while (stream.size() != 0) push_flit(next_flit('0));
    check_delivered("replay");
    expect_count("naks", naks, 1);
    expect_count("crc errors", crc_errors, 1);
    expect_count("protocol errors", protocol_errors, 0);

    // Protocol errors
    $display("protocol errors");
    naks = 0;
    protocol_errors = 0;
    push_flit(make_flit(2'd3, tx_seq, 8'd0, '0, '0, 1'b0));
    settle(10);
    expect_count("naks after a reserved type", naks, 1);
    fill_stream(1, 0);
    resume = tx_seq;
    saved[0] = next_flit('0);
    push_flit(make_flit(2'd1, resume, 8'b0000_1101, saved[0][607:96], '0, 1'b0));
    push_flit(saved[0]);
    push_flit(next_flit({8'd2, 3'd1, 9'd4, 1'b1, 8'd1, 3'd0, 9'd8, 1'b1}));
    pool_sent[4][1] -= 2;
    push_flit(make_flit(2'd1, tx_seq, 8'b0000_0110, '0, '0, 1'b0));
    tx_seq++;
    acks++;
    check_delivered("protocol errors");
    expect_count("protocol errors", protocol_errors, 4);

    // Back-to-back line flits run at one a cycle
    $display("throughput");
    settle(100);
    fill_stream(120, 100);
    for (int n = 0; n < 150 && stream.size() != 0; n++) begin
      fifo_mem[fifo_tail % 4096] = next_flit('0);
      fifo_tail++;
    end
    first_pop = pops;
    cycles = 0;
    while (fifo_head != fifo_tail) begin
      @(negedge clk);
      cycles++;
    end
    $display("  %0d line flits in %0d cycles", pops - first_pop, cycles);
    if ((pops - first_pop) * 100 < cycles * 95) begin
      $display("FAIL: line flits below 0.95 a cycle");
      errors++;
    end
    check_delivered("throughput");

    // Header-only flits are held to one message a cycle without loss
    fill_stream(120, 0);
    for (int n = 0; n < 40 && stream.size() != 0; n++) begin
      fifo_mem[fifo_tail % 4096] = next_flit('0);
      fifo_tail++;
    end
    first_pop = pops;
    cycles = 0;
    written = 0;
    while (fifo_head != fifo_tail) begin
      @(negedge clk);
      cycles++;
    end
    $display("  %0d header flits in %0d cycles", pops - first_pop, cycles);
    check_delivered("header flits");
    $display("  %0d messages written in %0d cycles", written, last_write - first_write + 1);
    if (written * 100 < (last_write - first_write + 1) * 99) begin
      $display("FAIL: header messages below one a cycle");
      errors++;
    end
    expect_count("protocol errors", protocol_errors, 4);

    // The remote resets with a line message left open
    $display("remote reset");
    void'(add_message(1, 1'b0));
    void'(add_message(0, 1'b1));
    void'(stream.pop_back());
    void'(stream.pop_back());
    void'(expected[0].pop_back());
    while (stream.size() != 0) push_flit(next_flit('0));
    settle(20);
    restarts = 0;
    push_flit(make_flit(2'd2, 10'd0, 8'd0, '0, '0, 1'b0));
    settle(8);
    if (link_run || !init_seen) begin
      $display("FAIL: link_run %0b init_seen %0b after the remote reset", link_run, init_seen);
      errors++;
    end
    push_flit(make_flit(2'd2, 10'd0, 8'd0, '0, '0, 1'b1));
    settle(8);
    expect_count("restarts", restarts, 1);
    for (int v = 0; v < NUM_VC; v++) started[v] = 8'd0;
    tx_seq = 10'd0;
    settle(4);
    fill_stream(20, 50);
    while (stream.size() != 0) push_flit(next_flit(random_updates()));
    check_delivered("remote reset");
    expect_count("protocol errors", protocol_errors, 4);

    // Two zero-message flits in a row behind a four-header flit
    // The empty flit is taken alone, and the line-start flit after it goes with it.
    $display("two zero-message flits");
    settle(20);
    absorbs = 0;
    for (int k = 0; k < 4; k++) void'(add_message(k, 1'b0));
    stage_flit(next_flit('0));
    stage_flit(next_flit_part(0, {21'd0, 8'd1, 3'd2, 9'd40, 1'b1}));
    void'(add_message(4, 1'b1));
    stage_flit(next_flit('0));
    void'(add_message(5, 1'b0));
    stage_flit(next_flit('0));
    check_delivered("two zero-message flits");
    expect_count("absorbs after an empty flit", absorbs, 1);
    expect_count("protocol errors", protocol_errors, 4);

    // A line-start flit after a flit that leaves a line open is malformed and taken alone
    $display("line start after an open line");
    absorbs = 0;
    for (int k = 0; k < 4; k++) void'(add_message(k, 1'b0));
    stage_flit(next_flit('0));
    void'(add_message(1, 1'b0));
    void'(add_message(2, 1'b1));
    void'(expected[2].pop_back());
    stage_flit(next_flit('0));
    void'(stream.pop_front());
    void'(stream.pop_front());
    void'(add_message(3, 1'b1));
    void'(expected[3].pop_back());
    stage_flit(next_flit('0));
    void'(stream.pop_front());
    void'(add_message(4, 1'b0));
    void'(add_message(6, 1'b0));
    stage_flit(next_flit('0));
    check_delivered("line start after an open line");
    expect_count("absorbs after an open line", absorbs, 0);
    expect_count("protocol errors", protocol_errors, 5);

    // Two four-header flits fill the queue, and the line start joins the second
    $display("absorb with the queue full");
    absorbs = 0;
    queue_full = 0;
    for (int k = 0; k < 8; k++) void'(add_message(k % 8, 1'b0));
    stage_flit(next_flit('0));
    stage_flit(next_flit('0));
    void'(add_message(7, 1'b1));
    stage_flit(next_flit('0));
    for (int k = 0; k < 3; k++) void'(add_message(k, 1'b0));
    stage_flit(next_flit('0));
    check_delivered("absorb with the queue full");
    expect_count("absorbs with the queue full", absorbs, 1);
    if (queue_full == 0) begin
      $display("FAIL: the flit queue never held three flits");
      errors++;
    end
    expect_count("protocol errors", protocol_errors, 5);

    // A malformed zero-message flit is never taken with the flit ahead
    $display("malformed second entry");
    absorbs = 0;
    for (int k = 0; k < 4; k++) void'(add_message(k, 1'b0));
    stage_flit(next_flit('0));
    void'(add_message(5, 1'b1));
    void'(expected[5].pop_back());
    stage_flit(next_flit_part(3, '0));
    void'(stream.pop_front());
    void'(stream.pop_front());
    void'(add_message(6, 1'b0));
    stage_flit(next_flit('0));
    check_delivered("malformed second entry");
    expect_count("absorbs behind a malformed flit", absorbs, 0);
    expect_count("protocol errors", protocol_errors, 6);

    // A malformed head without a line header still takes a line start with it
    $display("malformed head, clean line start");
    absorbs = 0;
    for (int k = 0; k < 4; k++) void'(add_message(k, 1'b0));
    stage_flit(next_flit('0));
    void'(add_message(0, 1'b0));
    void'(expected[0].pop_back());
    stream.push_back({2'd2, 128'h5A5A});
    stage_flit(next_flit_part(2, '0));
    void'(add_message(1, 1'b1));
    stage_flit(next_flit('0));
    void'(add_message(2, 1'b0));
    stage_flit(next_flit('0));
    check_delivered("malformed head, clean line start");
    expect_count("absorbs after a malformed head", absorbs, 1);
    expect_count("protocol errors", protocol_errors, 7);

    // Reset in the cycle of an absorb, then a new session
    $display("reset in mid-absorb");
    absorbs = 0;
    for (int k = 0; k < 8; k++) void'(add_message(k, 1'b0));
    stage_flit(next_flit('0));
    stage_flit(next_flit('0));
    void'(add_message(3, 1'b1));
    stage_flit(next_flit('0));
    void'(add_message(4, 1'b0));
    stage_flit(next_flit('0));
    cycles = 0;
    while (!(next_valid && next_ready) && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= 100) begin
      $display("FAIL: no absorb before the reset");
      errors++;
    end
    rst = 1'b1;
    fifo_head = fifo_tail;
    settle(4);
    if (flit_valid || msg_valid || next_valid) begin
      $display("FAIL: flit_valid %0b msg_valid %0b next_valid %0b in reset", flit_valid, msg_valid, next_valid);
      errors++;
    end
    for (int v = 0; v < 8; v++) expected[v].delete();
    stream.delete();
    for (int a = 0; a < 512; a++) for (int v = 0; v < 8; v++) begin
      pool_sent[a][v] = 0;
      pool_returned[a][v] = 0;
    end
    for (int v = 0; v < NUM_VC; v++) begin
      inject_owed[v] = 4;
      started[v] = 8'd0;
    end
    crd_owed = 4;
    acks = 0;
    restarts = 0;
    rst = 1'b0;
    settle(10);
    if (link_run || flit_valid || written_since(10)) begin
      $display("FAIL: link_run %0b flit_valid %0b or a message written after the reset", link_run, flit_valid);
      errors++;
    end
    push_flit(make_flit(2'd2, 10'd0, 8'd0, '0, '0, 1'b1));
    settle(8);
    expect_count("restarts after the reset", restarts, 1);
    tx_seq = 10'd0;
    absorbs = 0;
    for (int k = 0; k < 4; k++) void'(add_message(k, 1'b0));
    stage_flit(next_flit('0));
    void'(add_message(4, 1'b0));
    void'(add_message(5, 1'b0));
    void'(add_message(6, 1'b1));
    stage_flit(next_flit_part(2, '0));
    stage_flit(next_flit('0));
    void'(add_message(7, 1'b0));
    stage_flit(next_flit('0));
    check_delivered("after the reset");
    expect_count("absorbs after the reset", absorbs, 1);
    expect_count("protocol errors", protocol_errors, 7);

    if (errors == 0) $display("PASS rx_path_tb");
    else $display("FAIL rx_path_tb: %0d errors", errors);
    $finish;
  end

endmodule
