// Credit pool unit test
`timescale 1ns/1ps
module lls_credit_pool_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [41:0] pool_updates = '0;
  logic        ring_crd_valid;
  logic [8:0]  ring_crd_agent;
  logic [63:0] ring_crd_count;
  logic        ring_crd_credit = 1'b0;

  always #0.3545 clk = !clk;

  lls_credit_pool dut (
    .clk             (clk),
    .rst             (rst),
    .pool_updates    (pool_updates),
    .ring_crd_valid  (ring_crd_valid),
    .ring_crd_agent  (ring_crd_agent),
    .ring_crd_count  (ring_crd_count),
    .ring_crd_credit (ring_crd_credit)
  );

  int sent     [512][8];
  int returned [512][8];
  int errors = 0;
  int cycle = 0;
  int credit_percent = 100;
  int spacing_seen [-3:3];

  function automatic logic [20:0] pack_update(input logic [8:0] agent, input logic [2:0] vc, input logic [7:0] count);
    return {count, vc, agent, 1'b1};
  endfunction

  // Reference counts and returned credits
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && ring_crd_valid) begin
      if (ring_crd_count == 64'd0) begin
        $display("FAIL: empty return for agent %0d at cycle %0d", ring_crd_agent, cycle);
        errors++;
      end
      for (int v = 0; v < 8; v++) begin
        returned[ring_crd_agent][v] += int'(ring_crd_count[8*v +: 8]);
      end
    end
  end

  // Ring stop: four initial credits, then one back for each return taken
  int owed = 4;

  always @(negedge clk) begin
    if (rst) begin
      owed = 4;
      ring_crd_credit <= 1'b0;
    end else if (owed > 0 && $urandom_range(99) < credit_percent) begin
      owed--;
      ring_crd_credit <= 1'b1;
    end else begin
      ring_crd_credit <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst && ring_crd_valid) owed++;
  end

  // Spacing of an update and a return on one agent of bank 0
  int last_update_issue [128];
  int last_return_issue [128];

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.upd_valid_q[0]) begin
        last_update_issue[dut.upd_word_q[0]] = cycle;
        if (dut.cand_valid_q[0] && dut.cand_word_q[0] == dut.upd_word_q[0]) begin
          spacing_seen[0]++;
        end
        if (cycle - last_return_issue[dut.upd_word_q[0]] <= 3) begin
          spacing_seen[last_return_issue[dut.upd_word_q[0]] - cycle]++;
        end
      end
      if (dut.return_issue[0]) begin
        last_return_issue[dut.cand_word_q[0]] = cycle;
        if (cycle - last_update_issue[dut.cand_word_q[0]] <= 3 && cycle != last_update_issue[dut.cand_word_q[0]]) begin
          spacing_seen[cycle - last_update_issue[dut.cand_word_q[0]]]++;
        end
      end
    end
  end

  // Round robin: the lowest pending word above the last one returned, else the lowest pending word
  logic [6:0] last_returned [4];
  logic [6:0] rule_word [4];
  int         order_checked = 0;

  always @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 4; b++) last_returned[b] = 7'd127;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (dut.return_issue[b]) begin
          if (dut.cand_word_q[b] != rule_word[b]) begin
            $display("FAIL: bank %0d returned word %0d, round robin gives %0d", b, dut.cand_word_q[b], rule_word[b]);
            errors++;
          end
          order_checked++;
        end
      end
      for (int b = 0; b < 4; b++) begin
        logic found;
        found = 1'b0;
        for (int j = 0; j < 128; j++) begin
          if (!found && j > int'(last_returned[b]) && dut.pending_q[b][j]) begin
            rule_word[b] = 7'(j);
            found = 1'b1;
          end
        end
        for (int j = 0; j < 128; j++) begin
          if (!found && dut.pending_q[b][j]) begin
            rule_word[b] = 7'(j);
            found = 1'b1;
          end
        end
        if (dut.return_issue[b]) last_returned[b] = dut.cand_word_q[b];
      end
    end
  end

  task automatic send(input logic [20:0] first, input logic [20:0] second);
    @(negedge clk);
    pool_updates = {second, first};
    if (first[0]) sent[first[9:1]][first[12:10]] += int'(first[20:13]);
    if (second[0]) sent[second[9:1]][second[12:10]] += int'(second[20:13]);
    @(negedge clk);
    pool_updates = '0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic check_all(input string phase);
    int bad = 0;
    for (int a = 0; a < 512; a++) begin
      for (int v = 0; v < 8; v++) begin
        int expect_count = sent[a][v] > 255 ? 255 : sent[a][v];
        if (returned[a][v] != expect_count) begin
          if (bad < 8) $display("FAIL: %s agent %0d vc %0d sent %0d returned %0d", phase, a, v, sent[a][v], returned[a][v]);
          bad++;
        end
        sent[a][v] = 0;
        returned[a][v] = 0;
      end
    end
    errors += bad;
    $display("%s: %s", phase, bad == 0 ? "counts match" : "counts differ");
  endtask

  initial begin
    int spacing_cases;
    logic [8:0] agent;

    // Fill the banks with junk, which reset must hide
    for (int i = 0; i < 128; i++) begin
      dut.u_bank_0.u_macro.mem[i] = {$urandom, $urandom};
      dut.u_bank_1.u_macro.mem[i] = {$urandom, $urandom};
      dut.u_bank_2.u_macro.mem[i] = {$urandom, $urandom};
      dut.u_bank_3.u_macro.mem[i] = {$urandom, $urandom};
    end
    for (int s = -3; s <= 3; s++) spacing_seen[s] = 0;
    for (int w = 0; w < 128; w++) begin
      last_update_issue[w] = -100;
      last_return_issue[w] = -100;
    end
    repeat (5) @(negedge clk);
    rst = 1'b0;

    // Sweep the second update across the return of the first
    $display("sweep: update and return on one agent");
    for (int d = 0; d < 10; d++) begin
      for (int second_bank_busy = 0; second_bank_busy < 2; second_bank_busy++) begin
        agent = 9'(4 * (d + 10 * second_bank_busy));
        send(pack_update(agent, 3'd0, 8'd1), '0);
        repeat (d) begin
          if (second_bank_busy != 0) begin
            send(pack_update(9'(agent + 4 * 64), 3'd7, 8'd1), '0);
          end else begin
            @(negedge clk);
          end
        end
        send(pack_update(agent, 3'd1, 8'd2), '0);
        idle(12);
      end
    end
    idle(40);
    check_all("sweep");
    spacing_cases = 0;
    for (int s = -3; s <= 3; s++) begin
      $display("  return minus update %0d cycles: %0d cases", s, spacing_seen[s]);
      if (spacing_seen[s] != 0) spacing_cases++;
    end
    if (spacing_cases != 7) begin
      $display("FAIL: not every spacing from -3 to 3 was hit");
      errors++;
    end

    // Back-to-back updates saturate
    $display("saturation");
    @(negedge clk);
    pool_updates = {21'd0, pack_update(9'd7, 3'd3, 8'd200)};
    @(negedge clk);
    pool_updates = {pack_update(9'd8, 3'd3, 8'd100), pack_update(9'd7, 3'd3, 8'd100)};
    @(negedge clk);
    pool_updates = '0;
    sent[7][3] = 300;
    sent[8][3] = 100;
    idle(40);
    check_all("saturation");

    // Random traffic on a few agents, ring credits held back at times
    $display("random traffic");
    credit_percent = 30;
    for (int n = 0; n < 20000; n++) begin
      logic [20:0] first;
      logic [20:0] second;
      logic [8:0]  agent_a;
      logic [8:0]  agent_b;
      logic [2:0]  vc_a;
      logic [2:0]  vc_b;
      agent_a = 9'($urandom_range(15));
      agent_b = 9'($urandom_range(15));
      vc_a = 3'($urandom_range(7));
      vc_b = 3'($urandom_range(7));
      first = '0;
      second = '0;
      if ($urandom_range(99) < 70 && sent[agent_a][vc_a] < 250) first = pack_update(agent_a, vc_a, 8'($urandom_range(1, 3)));
      if ($urandom_range(99) < 50 && sent[agent_b][vc_b] < 250 && (!first[0] || agent_b[1:0] != agent_a[1:0])) second = pack_update(agent_b, vc_b, 8'($urandom_range(1, 3)));
      @(negedge clk);
      pool_updates = {second, first};
      if (first[0]) sent[first[9:1]][first[12:10]] += int'(first[20:13]);
      if (second[0]) sent[second[9:1]][second[12:10]] += int'(second[20:13]);
      if (n % 5000 == 4999) $display("  %0d cycles", n + 1);
    end
    @(negedge clk);
    pool_updates = '0;
    credit_percent = 100;
    idle(2000);
    check_all("random");

    // Reset in mid-traffic, then the first update reads zero
    $display("reset in mid-traffic");
    send(pack_update(9'd9, 3'd2, 8'd5), '0);
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int a = 0; a < 512; a++) for (int v = 0; v < 8; v++) begin
      sent[a][v] = 0;
      returned[a][v] = 0;
    end
    send(pack_update(9'd9, 3'd2, 8'd4), '0);
    idle(40);
    check_all("after reset");

    $display("round robin: %0d returns checked", order_checked);
    if (order_checked < 1000) begin
      $display("FAIL: too few returns to check the round robin");
      errors++;
    end

    if (errors == 0) $display("PASS lls_credit_pool_tb");
    else $display("FAIL lls_credit_pool_tb: %0d errors", errors);
    $finish;
  end

endmodule
