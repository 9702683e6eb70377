// Testbench settings, counters and reporting

`timescale 1ns/1ps

package lls_bench;

  import lls_flit::*;

  int num_vc = 8;

  // Random numbers
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void seed_random(longint unsigned seed);
    random_state = seed ^ 64'h2545_F491_4F6C_DD1D;
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic longint unsigned random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 0) return 0;
    return int'((random64() >> 16) % 64'(limit));
  endfunction

  function automatic bit chance(int permille);
    return random_below(1000) < permille;
  endfunction

  // Reporting
  int error_count = 0;
  int max_errors = 1;
  string first_error = "";
  string test_name = "";

  // The simulator may run the calling process on after $finish, so later lines are held back
  bit finished = 1'b0;

  function automatic void finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %s", test_name, first_error);
    end
    $finish;
  endfunction

  function automatic void fail(string text);
    if (finished) return;
    $display("ERROR %0.3f ns: %s", $realtime, text);
    error_count++;
    if (first_error == "") first_error = $sformatf("%s (at %0.3f ns)", text, $realtime);
    if (error_count >= max_errors) finish_bench();
  endfunction

  function automatic void progress(string text);
    if (finished) return;
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  function automatic void figure(string name, longint value);
    if (finished) return;
    $display("FIGURE %s %0d", name, value);
  endfunction

  function automatic void stall(string name, longint value);
    if (finished) return;
    $display("STALL %s %0d", name, value);
  endfunction

  // Channel faults, index 0 towards the block, 1 from the block
  typedef struct {
    int corrupt_permille;
    int drop_sequenced_permille;
    int drop_control_permille;
    bit blackout;
    int corrupt_next;
    int drop_next;
    int drop_next_nak;
    int bad_slot_next;
    int corrupted;
    int dropped;
    int naks_dropped;
    int bad_slots;
  } channel_t;

  channel_t channel [2];

  // Remote socket, index 0 the remote, 1 its loopback partner
  bit remote_generate [2];
  int remote_line_percent [2];
  int remote_vc_mask [2];
  int remote_budget [2];
  int remote_update_permille [2];
  int remote_update_bank_mask [2];
  int remote_update_count_max [2];
  int remote_region [2][8];
  int remote_hold_vc [2];
  int remote_timeout [2];
  bit remote_silent [2];
  bit remote_bypass_next [2];
  bit remote_wake_after_reset [2];
  bit remote_lossless [2];
  bit remote_ignore_tokens [2];
  int remote_same_bank_next [2];
  int remote_line_slots [2];
  bit remote_credit_at_once [2];
  real remote_credit_delay_ns [2];
  pool_update_t remote_directed_updates [2][$];

  bit remote_in_run [2];
  int remote_sessions [2];
  int remote_naks_sent [2];
  int remote_naks_received [2];
  int remote_timeouts [2];
  int remote_replayed_flits [2];
  int remote_new_flits [2];
  int remote_sequenced_driven [2];
  int remote_update_flits_driven [2];
  int remote_update_flits_queued [2];
  int remote_short_tokens [2];
  int remote_short_credit [2];
  int remote_bad_crc [2];
  int remote_lost_in_reset [2];
  int remote_limits_checked [2];
  int unsigned remote_oldest_number [2];
  int remote_duplicates_compared [2];
  int remote_duplicates_with_slots [2][2];

  // Link-credit return of the remote
  // The remote stands for a second Sombor-LLS, so an accepted message frees its
  // entry only after that block's receive pipe, its region and inject port, and
  // its transmit pipe and FIFO carry the new limit to its pins. The
  // specification's round trip is about 40 ns of channel and 60 ns of pipeline
  // and FIFO on the two sides, which leaves 30 ns to the far side. The remote
  // drains one message a ring cycle, returns each credit no sooner than 30 ns
  // after accepting its message, and then sends the limit at its VC's next
  // turn, 0 to NUM_VC - 1 PHY cycles later. +remote_credit_at_once returns each
  // credit at the next turn instead, for runs that need link credit never short.
  localparam real REMOTE_CREDIT_DELAY_NS = 30.0;

  // Block as seen by the remote
  int block_region [8];
  bit check_first_limit = 1'b1;

  // Ring stop
  bit ring_eject_enable = 1'b0;
  int ring_eject_permille = 1000;
  int ring_eject_line_percent = 75;
  int ring_eject_vc_mask = 'hFF;
  int ring_eject_budget = -1;
  int ring_invalid_ejects = 0;
  int ring_inject_initial = 4;
  int ring_inject_hold_mask = 0;
  int ring_crd_initial = 4;
  int ring_credit_delay = 0;
  int ring_loop_delay = 0;
  bit ring_crd_hold = 1'b0;
  int ring_crd_give = 0;
  bit ring_update_enable = 1'b0;
  int ring_update_permille = 100;
  int ring_update_count_max = 3;

  int ring_ejects [8];
  int ring_injects [8];
  int ring_returns = 0;
  int ring_updates_sent = 0;
  int ring_crd_outstanding = 0;
  int ring_eject_credits [8];
  int ring_update_credits = 0;

  // Protocol errors on request
  // A stray eject or pool update goes out in the next ring cycle whatever the
  // credits, and neither the scoreboard nor the credit counts see it. The
  // remote sends its error flits as one group in consecutive PHY cycles, and
  // reports the ring edge at which their errors are registered.
  localparam int ERROR_FLIT_CONTROL = 0;
  localparam int ERROR_FLIT_FULL_REGION = 1;
  localparam int ERROR_FLIT_TWO_MESSAGES = 2;
  localparam int ERROR_FLIT_MALFORMED = 3;
  localparam int ERROR_FLIT_RESERVED_TYPE = 4;
  localparam int ERROR_FLIT_SAME_BANK = 5;

  typedef struct {
    int content;
    bit bad_ack;
    int lag;
  } error_flit_t;

  int ring_stray_eject_vc = -1;
  int ring_stray_update_vc = -1;
  error_flit_t remote_error_flits [2][$];
  int remote_full_vc [2];
  int remote_error_groups [2];
  longint remote_error_edge [2];
  real ring_period_ns = 0.709;
  real phy_rx_period_ns = 0.9997;

  // Ring edge numbers, counted from the first rising edge of clk_ring as 0
  function automatic longint last_ring_edge(real time_ns);
    return longint'($floor((time_ns + 0.005) / ring_period_ns - 0.5));
  endfunction

  function automatic longint next_ring_edge(real time_ns);
    return longint'($floor(time_ns / ring_period_ns - 0.5)) + 1;
  endfunction

  function automatic bit near_ring_edge(real time_ns);
    real phase = time_ns / ring_period_ns - 0.5;
    return (phase - $floor(phase)) * ring_period_ns < 0.01 || ($ceil(phase) - phase) * ring_period_ns < 0.01;
  endfunction

  // Throughput window and the stalls seen at the ports in it
  bit measuring = 1'b0;
  longint stall_ring_cycles = 0;
  longint stall_eject_no_credit = 0;
  longint stall_inject_held = 0;
  longint stall_block_part_filled = 0;
  longint stall_block_start_limit = 0;

  function automatic void clear_stalls();
    stall_ring_cycles = 0;
    stall_eject_no_credit = 0;
    stall_inject_held = 0;
    stall_block_part_filled = 0;
    stall_block_start_limit = 0;
    for (int side = 0; side < 2; side++) begin
      remote_short_credit[side] = 0;
      remote_short_tokens[side] = 0;
    end
  endfunction

  function automatic void set_defaults(int vcs);
    num_vc = vcs;
    for (int side = 0; side < 2; side++) begin
      channel[side] = '{default: 0};
      remote_generate[side] = 1'b0;
      remote_line_percent[side] = 75;
      remote_vc_mask[side] = (1 << vcs) - 1;
      remote_budget[side] = -1;
      remote_update_permille[side] = 0;
      remote_update_bank_mask[side] = 'hF;
      remote_update_count_max[side] = 3;
      for (int vc = 0; vc < 8; vc++) remote_region[side][vc] = (vc < vcs) ? 128 / vcs : 0;
      remote_hold_vc[side] = -1;
      remote_timeout[side] = 400;
      remote_silent[side] = 1'b0;
      remote_bypass_next[side] = 1'b0;
      remote_wake_after_reset[side] = 1'b0;
      remote_lossless[side] = 1'b0;
      remote_ignore_tokens[side] = 1'b0;
      remote_same_bank_next[side] = 0;
      remote_line_slots[side] = 0;
      remote_credit_at_once[side] = 1'b0;
      remote_credit_delay_ns[side] = REMOTE_CREDIT_DELAY_NS;
      remote_directed_updates[side].delete();
      remote_error_flits[side].delete();
      remote_full_vc[side] = 0;
      remote_error_groups[side] = 0;
      remote_error_edge[side] = -1;
      remote_in_run[side] = 1'b0;
      remote_sessions[side] = 0;
      remote_naks_sent[side] = 0;
      remote_naks_received[side] = 0;
      remote_timeouts[side] = 0;
      remote_replayed_flits[side] = 0;
      remote_new_flits[side] = 0;
      remote_sequenced_driven[side] = 0;
      remote_update_flits_driven[side] = 0;
      remote_update_flits_queued[side] = 0;
      remote_short_tokens[side] = 0;
      remote_short_credit[side] = 0;
      remote_bad_crc[side] = 0;
      remote_lost_in_reset[side] = 0;
      remote_limits_checked[side] = 0;
      remote_oldest_number[side] = 0;
      remote_duplicates_compared[side] = 0;
      remote_duplicates_with_slots[side] = '{0, 0};
    end
    for (int vc = 0; vc < 8; vc++) begin
      block_region[vc] = (vc < vcs) ? 128 / vcs : 0;
      ring_ejects[vc] = 0;
      ring_injects[vc] = 0;
      ring_eject_credits[vc] = 0;
    end
    check_first_limit = 1'b1;
    ring_eject_enable = 1'b0;
    ring_eject_permille = 1000;
    ring_eject_line_percent = 75;
    ring_eject_vc_mask = (1 << vcs) - 1;
    ring_eject_budget = -1;
    ring_invalid_ejects = 0;
    ring_stray_eject_vc = -1;
    ring_stray_update_vc = -1;
    ring_inject_initial = 4;
    ring_inject_hold_mask = 0;
    ring_crd_initial = 4;
    ring_credit_delay = 0;
    ring_loop_delay = 0;
    ring_crd_hold = 1'b0;
    ring_crd_give = 0;
    ring_update_enable = 1'b0;
    ring_update_permille = 100;
    ring_update_count_max = 3;
    ring_returns = 0;
    ring_updates_sent = 0;
    ring_crd_outstanding = 0;
    ring_update_credits = 0;
    measuring = 1'b0;
    clear_stalls();
    error_count = 0;
    first_error = "";
    finished = 1'b0;
  endfunction

endpackage
