// Ring stop model

`timescale 1ns/1ps

module lls_ring_model
  import lls_flit::*;
  import lls_bench::*;
#(
  parameter int NUM_VC = 8
) (
  input  logic              clk_ring,
  input  logic              rst_ring_n,
  output logic              ring_ej_valid,
  output logic [3:0]        ring_ej_vc,
  output message_t          ring_ej_msg,
  input  logic [NUM_VC-1:0] ring_ej_credit,
  input  logic              ring_inj_valid,
  input  logic [3:0]        ring_inj_vc,
  input  message_t          ring_inj_msg,
  output logic [NUM_VC-1:0] ring_inj_credit,
  input  logic              ring_crd_valid,
  input  logic [8:0]        ring_crd_agent,
  input  logic [63:0]       ring_crd_count,
  output logic              ring_crd_credit,
  output logic              ring_upd_valid,
  output logic [8:0]        ring_upd_agent,
  output logic [3:0]        ring_upd_vc,
  output logic [7:0]        ring_upd_count,
  input  logic              ring_upd_credit
);

  localparam int EJECT_CREDITS = (NUM_VC < 4) ? 2 : 1;
  localparam int UPDATE_CREDITS = 8;

  int inject_outstanding [8];

  // Credits inside the ring stop's own registers, one stage a ring cycle
  localparam int MAX_LOOP_DELAY = 4;
  int eject_late [8][MAX_LOOP_DELAY];
  int inject_late [8][MAX_LOOP_DELAY];
  bit in_reset = 1'b1;
  int cycles_since_reset = 0;

  initial begin
    ring_ej_valid = 1'b0;
    ring_ej_vc = '0;
    ring_ej_msg = '0;
    ring_inj_credit = '0;
    ring_crd_credit = 1'b0;
    ring_upd_valid = 1'b0;
    ring_upd_agent = '0;
    ring_upd_vc = '0;
    ring_upd_count = '0;
    for (int vc = 0; vc < 8; vc++) inject_outstanding[vc] = 0;
    clear_late();
  end

  function automatic void clear_late();
    for (int vc = 0; vc < 8; vc++)
      for (int stage = 0; stage < MAX_LOOP_DELAY; stage++) begin
        eject_late[vc][stage] = 0;
        inject_late[vc][stage] = 0;
      end
  endfunction

  function automatic int late_total(int counts [8][MAX_LOOP_DELAY], int vc);
    int sum = 0;
    for (int stage = 0; stage < MAX_LOOP_DELAY; stage++) sum += counts[vc][stage];
    return sum;
  endfunction

  // Move the credits in the ring stop's registers on by a cycle. A credit leaves the last
  // stage that ring_loop_delay names, so a delay of 2 models one register each way.
  function automatic void advance_late();
    int last = (ring_loop_delay > MAX_LOOP_DELAY ? MAX_LOOP_DELAY : ring_loop_delay) - 1;
    for (int vc = 0; vc < 8; vc++) begin
      if (last >= 0) begin
        ring_eject_credits[vc] += eject_late[vc][last];
        eject_late[vc][last] = 0;
        inject_late[vc][last] = 0;
      end
      for (int stage = MAX_LOOP_DELAY - 1; stage > 0; stage--) begin
        eject_late[vc][stage] += eject_late[vc][stage - 1];
        inject_late[vc][stage] += inject_late[vc][stage - 1];
        eject_late[vc][stage - 1] = 0;
        inject_late[vc][stage - 1] = 0;
      end
    end
  endfunction

  function automatic message_t random_message();
    message_t message;
    for (int word = 0; word < 9; word++) message[64 * word +: 64] = random64();
    return message;
  endfunction

  // Block outputs, sampled half a cycle after they launch
  function automatic void observe();
    if ($isunknown({ring_ej_credit, ring_inj_valid, ring_crd_valid, ring_upd_credit}))
      fail("ring port control output is unknown after reset");
    advance_late();
    for (int vc = 0; vc < NUM_VC; vc++)
      if (ring_ej_credit[vc]) begin
        if (ring_loop_delay > 0) eject_late[vc][0]++;
        else ring_eject_credits[vc]++;
        lls_scoreboard::eject_credit(vc, EJECT_CREDITS);
        if (ring_eject_credits[vc] + late_total(eject_late, vc) > EJECT_CREDITS)
          fail($sformatf("ring_ej_credit: vc %0d holds %0d credits, more than the block's %0d entries",
                         vc, ring_eject_credits[vc] + late_total(eject_late, vc), EJECT_CREDITS));
      end
    if (ring_upd_credit) begin
      ring_update_credits++;
      if (ring_update_credits > UPDATE_CREDITS)
        fail($sformatf("ring_upd_credit: %0d credits returned, more than the queue's %0d entries",
                       ring_update_credits, UPDATE_CREDITS));
    end
    if (ring_inj_valid) begin
      int vc = int'(ring_inj_vc);
      if ($isunknown({ring_inj_vc, ring_inj_msg[63:0]})) fail("ring_inj message is unknown");
      if (vc >= NUM_VC) begin
        fail($sformatf("ring_inj on vc %0d, which does not exist", vc));
      end else begin
        if (inject_outstanding[vc] == 0) begin
          fail($sformatf("ring_inj on vc %0d without an inject credit", vc));
        end else begin
          inject_outstanding[vc]--;
          if (ring_loop_delay > 0) inject_late[vc][0]++;
        end
        ring_injects[vc]++;
        lls_scoreboard::ring_injected(vc, ring_inj_msg);
      end
    end
    if (ring_crd_valid) begin
      if ($isunknown({ring_crd_agent, ring_crd_count})) fail("ring_crd return is unknown");
      if (ring_crd_outstanding == 0)
        fail($sformatf("ring_crd return for agent %0d without a credit-return credit", ring_crd_agent));
      else
        ring_crd_outstanding--;
      ring_returns++;
      lls_scoreboard::credit_returned(int'(ring_crd_agent), ring_crd_count);
    end
  endfunction

  // Valid and credit outputs are 0 once the reset has reached them; data outputs are free
  function automatic void check_reset_outputs(string when);
    if (ring_ej_credit !== '0 || ring_inj_valid !== 1'b0 || ring_crd_valid !== 1'b0 || ring_upd_credit !== 1'b0)
      fail($sformatf("a ring_* valid or credit output is not 0 %s: ej_credit %b inj_valid %b crd_valid %b upd_credit %b",
                     when, ring_ej_credit, ring_inj_valid, ring_crd_valid, ring_upd_credit));
  endfunction

  function automatic void drive();
    logic [NUM_VC-1:0] credits = '0;

    // Inject credits, returned at once unless held
    bit held = 1'b0;
    if (measuring) stall_ring_cycles++;
    if (cycles_since_reset < ring_credit_delay) cycles_since_reset++;
    for (int vc = 0; vc < NUM_VC; vc++)
      if (inject_outstanding[vc] + late_total(inject_late, vc) < ring_inject_initial) begin
        if (!ring_inject_hold_mask[vc] && cycles_since_reset >= ring_credit_delay) begin
          credits[vc] = 1'b1;
          inject_outstanding[vc]++;
        end else begin
          held = 1'b1;
        end
      end
    if (measuring && held) stall_inject_held++;
    ring_inj_credit <= credits;

    // Credit-return credits
    ring_crd_credit <= 1'b0;
    if (ring_crd_outstanding < ring_crd_initial && (!ring_crd_hold || ring_crd_give > 0)
        && cycles_since_reset >= ring_credit_delay) begin
      ring_crd_credit <= 1'b1;
      ring_crd_outstanding++;
      if (ring_crd_hold) ring_crd_give--;
    end

    // Eject
    ring_ej_valid <= 1'b0;
    ring_ej_vc <= '0;
    ring_ej_msg <= random_message();
    if (ring_stray_eject_vc >= 0) begin
      ring_ej_valid <= 1'b1;
      ring_ej_vc <= 4'(ring_stray_eject_vc);
      ring_stray_eject_vc = -1;
    end else if (ring_invalid_ejects > 0) begin
      ring_invalid_ejects--;
      ring_ej_valid <= 1'b1;
      ring_ej_vc <= 4'(NUM_VC + random_below(16 - NUM_VC));
    end else if (ring_eject_enable && ring_eject_budget != 0 && chance(ring_eject_permille)) begin
      int first = random_below(NUM_VC);
      bit sent = 1'b0;
      for (int i = 0; i < NUM_VC && !sent; i++) begin
        int vc = (first + i) % NUM_VC;
        if (ring_eject_vc_mask[vc] && ring_eject_credits[vc] > 0) begin
          message_t message = lls_scoreboard::make_message(0, vc, chance(10 * ring_eject_line_percent));
          ring_ej_valid <= 1'b1;
          ring_ej_vc <= 4'(vc);
          ring_ej_msg <= message;
          ring_eject_credits[vc]--;
          ring_ejects[vc]++;
          if (ring_eject_budget > 0) ring_eject_budget--;
          lls_scoreboard::ring_ejected(vc, message);
          sent = 1'b1;
        end
      end
      if (measuring && !sent) stall_eject_no_credit++;
    end

    // Pool updates for the remote socket
    ring_upd_valid <= 1'b0;
    if (ring_stray_update_vc >= 0) begin
      ring_upd_valid <= 1'b1;
      ring_upd_agent <= 9'(random_below(512));
      ring_upd_vc <= 4'(ring_stray_update_vc);
      ring_upd_count <= 8'(1 + random_below(ring_update_count_max));
      ring_stray_update_vc = -1;
    end else if (ring_update_enable && ring_update_credits > 0 && chance(ring_update_permille)) begin
      pool_update_t update;
      update.agent = 9'(random_below(512));
      update.vc = 3'(random_below(8));
      update.count = 8'(1 + random_below(ring_update_count_max));
      ring_upd_valid <= 1'b1;
      ring_upd_agent <= update.agent;
      ring_upd_vc <= {1'b0, update.vc};
      ring_upd_count <= update.count;
      ring_update_credits--;
      ring_updates_sent++;
      lls_scoreboard::ring_update_sent(update);
    end
  endfunction

  // Count ring cycles on each side of the reset edges
  int cycles_in_reset = 0;
  int cycles_after_reset = 0;

  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      cycles_in_reset++;
      cycles_after_reset = 0;
    end else begin
      cycles_in_reset = 0;
      if (cycles_after_reset < 1000000) cycles_after_reset++;
    end
  end

  // The ring stop shares rst_ring_n and drops its counts and transfers with it. Its own
  // synchronizer has the block's three stages, so it takes and gives credits from the
  // fourth cycle after the reset rises.
  always @(negedge clk_ring) begin
    if (!rst_ring_n || cycles_after_reset < 4) begin
      if (!rst_ring_n && cycles_in_reset >= 5) check_reset_outputs("during rst_ring_n");
      if (rst_ring_n) check_reset_outputs($sformatf("in cycle %0d after rst_ring_n rises", cycles_after_reset));
      in_reset = 1'b1;
      for (int vc = 0; vc < 8; vc++) begin
        inject_outstanding[vc] = 0;
        ring_eject_credits[vc] = 0;
      end
      clear_late();
      ring_update_credits = 0;
      ring_crd_outstanding = 0;
      cycles_since_reset = 0;
      ring_ej_valid <= 1'b0;
      ring_inj_credit <= '0;
      ring_crd_credit <= 1'b0;
      ring_upd_valid <= 1'b0;
    end else begin
      in_reset = 1'b0;
      observe();
      drive();
    end
  end

endmodule
