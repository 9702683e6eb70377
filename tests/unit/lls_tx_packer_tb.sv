// Eject port and packer unit test

module lls_tx_packer_tb;

  parameter int NUM_VC = 8;
  parameter int LINE_PERMILLE = 750;
  parameter int REGION = 128 / NUM_VC;
  parameter int CREDIT_DELAY = 140;
  parameter int CYCLES = 20000;
  parameter int SEED = 1;

  parameter int PHY_STEP = 709;
  localparam int FIFO_LIMIT = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // Ring side
  logic              ring_ej_valid;
  logic [3:0]        ring_ej_vc;
  logic [575:0]      ring_ej_msg;
  logic [NUM_VC-1:0] ring_ej_credit;
  logic              ring_upd_valid;
  logic [8:0]        ring_upd_agent;
  logic [3:0]        ring_upd_vc;
  logic [7:0]        ring_upd_count;
  logic              ring_upd_credit;

  // Between the units
  logic              ej_valid;
  logic [2:0]        ej_vc;
  logic [575:0]      ej_msg;
  logic              upd_valid;
  logic [8:0]        upd_agent;
  logic [2:0]        upd_vc;
  logic [7:0]        upd_count;
  logic [NUM_VC-1:0] ej_credit_return;
  logic              upd_credit_return;
  logic              eject_error;
  logic              packer_error;

  // Link side
  logic              link_run;
  logic              link_restart;
  logic              credit_valid;
  logic [2:0]        credit_vc;
  logic [7:0]        credit_limit;
  logic              flit_valid;
  logic [7:0]        flit_slot_map;
  logic [511:0]      flit_slots;
  logic [41:0]       flit_updates;
  logic              flit_ready;

  lls_ring_eject #(.NUM_VC(NUM_VC)) u_eject (
    .clk               (clk),
    .rst               (rst),
    .ring_ej_valid     (ring_ej_valid),
    .ring_ej_vc        (ring_ej_vc),
    .ring_ej_msg       (ring_ej_msg),
    .ring_ej_credit    (ring_ej_credit),
    .ring_upd_valid    (ring_upd_valid),
    .ring_upd_agent    (ring_upd_agent),
    .ring_upd_vc       (ring_upd_vc),
    .ring_upd_count    (ring_upd_count),
    .ring_upd_credit   (ring_upd_credit),
    .ej_valid          (ej_valid),
    .ej_vc             (ej_vc),
    .ej_msg            (ej_msg),
    .upd_valid         (upd_valid),
    .upd_agent         (upd_agent),
    .upd_vc            (upd_vc),
    .upd_count         (upd_count),
    .ej_credit_return  (ej_credit_return),
    .upd_credit_return (upd_credit_return),
    .protocol_error    (eject_error)
  );

  lls_tx_packer #(.NUM_VC(NUM_VC)) u_packer (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (1'b0),
    .ej_valid          (ej_valid),
    .ej_vc             (ej_vc),
    .ej_msg            (ej_msg),
    .ej_credit_return  (ej_credit_return),
    .upd_valid         (upd_valid),
    .upd_agent         (upd_agent),
    .upd_vc            (upd_vc),
    .upd_count         (upd_count),
    .upd_credit_return (upd_credit_return),
    .link_run          (link_run),
    .link_restart      (link_restart),
    .credit_valid      (credit_valid),
    .credit_vc         (credit_vc),
    .credit_limit      (credit_limit),
    .flit_valid        (flit_valid),
    .flit_slot_map     (flit_slot_map),
    .flit_slots        (flit_slots),
    .flit_updates      (flit_updates),
    .flit_ready        (flit_ready),
    .protocol_error    (packer_error)
  );

  // Bench state
  int          cycle = 0;
  int          errors = 0;
  int          sending = 0;
  int          line_permille = LINE_PERMILLE;
  int          update_permille = 100;
  int          ej_credits [NUM_VC];
  int          ej_credit_seen [NUM_VC];
  int          upd_credits = 0;
  int          upd_credit_seen = 0;
  int          next_id [NUM_VC];
  logic [575:0] expected [8][$];
  logic [20:0]  expected_updates [$];
  int          sent_messages = 0;
  int          received_messages = 0;
  int          received_updates = 0;

  // Receiver model
  int          received [NUM_VC];
  int          received_history [256][NUM_VC];
  int          advertised [NUM_VC];
  int          credit_turn = 0;
  logic [575:0] assembly;
  int          assembly_vc = 0;
  int          assembly_left = 0;

  // PHY model
  int          phy_phase = 0;
  int          fifo_level = 0;
  int          fifo_full_flits [$];
  int          window_start = 0;
  int          window_end = 0;
  int          window_phy_cycles = 0;
  int          window_full_flits = 0;
  int          flits_taken = 0;
  int          partial_flits = 0;
  int          update_only_flits = 0;

  // Token bound
  int          token_sum = 0;
  int          token_min = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 10)
      $display("packer_tb: cycle %0d: %s", cycle, text);
  endfunction

  function automatic logic [575:0] make_message(input int vc, input int id, input bit line);
    logic [575:0] msg;
    for (int w = 0; w < 18; w++)
      msg[32*w +: 32] = $urandom;
    msg[31:0] = 32'(id);
    msg[34:32] = 3'(vc);
    msg[63] = line;
    if (!line)
      msg[575:64] = '0;
    return msg;
  endfunction

  // Ring stop: count credits, send messages and updates
  always @(posedge clk) begin
    if (rst) begin
      ring_ej_valid <= 1'b0;
      ring_upd_valid <= 1'b0;
      for (int v = 0; v < NUM_VC; v++) begin
        ej_credits[v] = 0;
        ej_credit_seen[v] = 0;
      end
      upd_credits = 0;
      upd_credit_seen = 0;
    end else begin
      int order [NUM_VC];
      int chosen;
      for (int v = 0; v < NUM_VC; v++) begin
        ej_credits[v] += ej_credit_seen[v];
        ej_credit_seen[v] = int'(ring_ej_credit[v]);
      end
      upd_credits += upd_credit_seen;
      upd_credit_seen = int'(ring_upd_credit);

      chosen = -1;
      if (sending != 0) begin
        int start;
        start = $urandom_range(NUM_VC - 1);
        for (int i = 0; i < NUM_VC; i++)
          if (chosen < 0 && ej_credits[(start + i) % NUM_VC] > 0)
            chosen = (start + i) % NUM_VC;
      end
      if (chosen >= 0) begin
        logic [575:0] msg;
        msg = make_message(chosen, next_id[chosen], $urandom_range(999) < line_permille);
        next_id[chosen]++;
        ej_credits[chosen]--;
        expected[chosen].push_back(msg);
        sent_messages++;
        ring_ej_valid <= 1'b1;
        ring_ej_vc <= 4'(chosen);
        ring_ej_msg <= msg;
      end else begin
        ring_ej_valid <= 1'b0;
        ring_ej_msg <= '0;
      end

      if (sending != 0 && upd_credits > 0 && $urandom_range(999) < update_permille) begin
        logic [20:0] update;
        update = {8'($urandom), 3'($urandom_range(7)), 9'($urandom), 1'b1};
        upd_credits--;
        expected_updates.push_back(update);
        ring_upd_valid <= 1'b1;
        ring_upd_agent <= update[9:1];
        ring_upd_vc <= {1'b0, update[12:10]};
        ring_upd_count <= update[20:13];
      end else begin
        ring_upd_valid <= 1'b0;
      end
    end
  end

  // Remote receiver: advertise limits after the round trip
  always @(posedge clk) begin
    if (rst) begin
      credit_valid <= 1'b0;
    end else begin
      int delayed;
      for (int v = 0; v < NUM_VC; v++)
        received_history[cycle % 256][v] = received[v];
      delayed = (cycle >= CREDIT_DELAY) ? (cycle - CREDIT_DELAY) % 256 : -1;
      credit_turn = (credit_turn + 1) % NUM_VC;
      advertised[credit_turn] = ((delayed >= 0) ? received_history[delayed][credit_turn] : 0) + REGION;
      credit_valid <= link_run;
      credit_vc <= 3'(credit_turn);
      credit_limit <= 8'(advertised[credit_turn]);
    end
  end

  // PHY side: FIFO of full-flit flags drained at 1 GHz
  int fifo_level_q = 0;

  assign flit_ready = !rst && (fifo_level_q < FIFO_LIMIT);

  always @(posedge clk)
    cycle++;

  // Check flits as they are taken
  always @(posedge clk) begin
    if (!rst && flit_valid && flit_ready) begin
      int starts;
      bit full;
      starts = 0;
      full = 1'b1;
      flits_taken++;
      for (int i = 0; i < 4; i++) begin
        logic [1:0] code;
        logic [127:0] slot;
        code = flit_slot_map[2*i +: 2];
        slot = flit_slots[128*i +: 128];
        if (code == 2'd0) begin
          full = 1'b0;
        end else if (code == 2'd1) begin
          starts++;
          if (assembly_left != 0)
            fail("header slot while line data was due");
          assembly[63:0] = slot[63:0];
          assembly[575:64] = '0;
          assembly_vc = int'(slot[66:64]);
          if (slot[127:68] != '0 || slot[67])
            fail("header slot has nonzero upper bits");
          received[assembly_vc]++;
          if (8'(advertised[assembly_vc] - received[assembly_vc]) >= 8'd128)
            fail($sformatf("VC %0d started beyond its link credit", assembly_vc));
          if (slot[63])
            assembly_left = 4;
          else
            assembly_left = -1;
        end else if (code == 2'd2) begin
          if (assembly_left <= 0)
            fail("data slot where none is due");
          else begin
            assembly[64 + 128*(4 - assembly_left) +: 128] = slot;
            assembly_left--;
            if (assembly_left == 0)
              assembly_left = -1;
          end
        end else begin
          fail("reserved slot code");
        end
        if (assembly_left == -1) begin
          assembly_left = 0;
          received_messages++;
          if (expected[assembly_vc].size() == 0)
            fail("message that was never sent");
          else if (expected[assembly_vc].pop_front() != assembly)
            fail($sformatf("message on VC %0d out of order or corrupted", assembly_vc));
        end
      end
      if (flit_slot_map == 8'd0)
        update_only_flits++;
      else if (!full)
        partial_flits++;
      if (flit_slot_map == 8'd0 && !flit_updates[0])
        fail("empty flit");

      // Updates in push order, second in another bank
      for (int u = 0; u < 2; u++) begin
        logic [20:0] update;
        update = flit_updates[21*u +: 21];
        if (update[0]) begin
          received_updates++;
          if (expected_updates.size() == 0)
            fail("update that was never sent");
          else if (expected_updates.pop_front() != update)
            fail("update out of order or corrupted");
        end
      end
      if (flit_updates[21] && flit_updates[2:1] == flit_updates[23:22])
        fail("two updates in one bank");

      // At most 12 + 1.4 n starts in any n consecutive flits
      token_sum += 5 * starts - 7;
      if (token_sum - token_min > 60)
        fail("message starts exceed the token bound");
      if (token_sum < token_min)
        token_min = token_sum;

      fifo_level++;
      fifo_full_flits.push_back(full ? 1 : 0);
    end
    if (!rst) begin
      phy_phase += PHY_STEP;
      if (phy_phase >= 1000) begin
        phy_phase -= 1000;
        if (cycle >= window_start && cycle < window_end)
          window_phy_cycles++;
        if (fifo_level > 0) begin
          if (cycle >= window_start && cycle < window_end)
            window_full_flits += fifo_full_flits.pop_front();
          else
            void'(fifo_full_flits.pop_front());
          fifo_level--;
        end
      end
    end
    fifo_level_q <= fifo_level;
    if (!rst && (eject_error || packer_error))
      fail("protocol error flagged");
  end

  initial begin
    int permille;
    void'($urandom(SEED));
    link_run = 1'b0;
    link_restart = 1'b0;
    for (int v = 0; v < NUM_VC; v++) begin
      next_id[v] = 0;
      received[v] = 0;
      advertised[v] = 0;
    end

    // Reset, then enter run
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);
    link_run <= 1'b1;
    link_restart <= 1'b1;
    @(posedge clk);
    link_restart <= 1'b0;
    $display("packer_tb: NUM_VC %0d, %0d permille lines, %0d cycles of traffic", NUM_VC, LINE_PERMILLE, CYCLES);

    // Sustained traffic, measured after the pipe has filled
    sending = 1;
    window_start = cycle + 2000;
    window_end = cycle + CYCLES;
    repeat (CYCLES) @(posedge clk);
    permille = (window_phy_cycles == 0) ? 0 : (1000 * window_full_flits) / window_phy_cycles;
    $display("packer_tb: FIGURE full_flit_permille %0d (%0d of %0d PHY cycles)", permille, window_full_flits, window_phy_cycles);
    $display("packer_tb: %0d flits, %0d part-filled, %0d update-only", flits_taken, partial_flits, update_only_flits);
    if (permille < 995)
      fail("full-flit share below 995 permille");

    // Header-only burst against the token bucket
    $display("packer_tb: header-only traffic");
    line_permille = 0;
    update_permille = 500;
    repeat (3000) @(posedge clk);

    // Drain
    $display("packer_tb: draining");
    sending = 0;
    repeat (2000) @(posedge clk);
    for (int v = 0; v < NUM_VC; v++)
      if (expected[v].size() != 0)
        fail($sformatf("VC %0d: %0d messages never arrived", v, expected[v].size()));
    if (expected_updates.size() != 0)
      fail($sformatf("%0d updates never arrived", expected_updates.size()));
    $display("packer_tb: %0d messages sent, %0d received, %0d updates received", sent_messages, received_messages, received_updates);

    if (errors == 0)
      $display("PASS lls_tx_packer_tb NUM_VC=%0d", NUM_VC);
    else
      $display("FAIL lls_tx_packer_tb NUM_VC=%0d: %0d errors", NUM_VC, errors);
    $finish;
  end

endmodule
