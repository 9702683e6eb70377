// Remote socket link peer

`timescale 1ns/1ps

module lls_remote_model
  import lls_flit::*;
  import lls_bench::*;
#(
  parameter int NUM_VC = 8,
  parameter int SIDE = 0
) (
  input  logic  clk_tx,
  input  logic  clk_rx,
  input  logic  rx_port_clock,
  input  logic  rst_tx_n,
  output logic  tx_valid,
  output flit_t tx_flit,
  input  logic  rx_valid,
  input  flit_t rx_flit
);

  // 20 ns of PHY and channel each way
  localparam int CHANNEL_CYCLES = 20;
  localparam int OUT = SIDE;
  localparam int IN = 1 - SIDE;

  typedef struct {
    logic   valid;
    flit_t  flit;
    longint due;
  } channel_entry_t;

  // Link state
  bit in_run = 1'b0;
  bit own_init_seen = 1'b0;

  // Transmit side
  logic [9:0]  next_seq = '0;
  logic [9:0]  oldest = '0;
  int unsigned flit_number = 0;
  int unsigned oldest_number = 0;
  bit          replaying = 1'b0;
  logic [9:0]  replay_seq = '0;
  int          idle_count = 0;
  flit_t       replay_store [1024];
  logic [7:0]  limit_in [8];
  logic [7:0]  started [8];
  int          tokens = 60;
  bit          tx_partial = 1'b0;
  message_t    tx_partial_message;
  int          tx_partial_next = 0;
  int          tx_vc_next = 0;
  int          credit_vc_next = 0;
  bit          nak_pending = 1'b0;
  message_t    source [8][$];
  pool_update_t update_queue [$];

  // Receive side
  logic [9:0]  expected = '0;
  bit          nak_wait = 1'b0;
  int unsigned accepted [8];
  int unsigned released [8];
  int unsigned drained [8];
  int unsigned limit_sent [8];
  int unsigned far_started [8];
  bit          far_limit_seen [8];
  int          far_bucket = 60;
  bit          rx_partial = 1'b0;
  message_t    rx_partial_message;
  int          rx_partial_vc = 0;
  int          rx_partial_next = 0;
  flit_t       seen_store [1024];
  bit          seen_valid [1024];

  // Credits of accepted messages on their way back through the far side
  typedef struct {
    int  vc;
    real due;
  } credit_return_t;

  credit_return_t credit_queue [$];
  real last_credit_due = 0.0;

  channel_entry_t out_channel [$];
  channel_entry_t in_channel [$];
  longint tx_cycle = 0;
  longint rx_cycle = 0;

  initial begin
    tx_valid = 1'b0;
    tx_flit = '0;
    for (int i = 0; i < 1024; i++) seen_valid[i] = 1'b0;
    for (int vc = 0; vc < 8; vc++) begin
      limit_in[vc] = '0;
      started[vc] = '0;
      accepted[vc] = 0;
      released[vc] = 0;
      drained[vc] = 0;
      limit_sent[vc] = 0;
      far_started[vc] = 0;
      far_limit_seen[vc] = 1'b0;
    end
  end

  function automatic int peer_region(int vc);
    return (SIDE == 0) ? block_region[vc] : remote_region[0][vc];
  endfunction

  // Session changes
  function automatic void enter_run();
    in_run = 1'b1;
    next_seq = '0;
    oldest = '0;
    oldest_number = flit_number;
    remote_oldest_number[SIDE] = oldest_number;
    replaying = 1'b0;
    idle_count = 0;
    nak_pending = 1'b0;
    nak_wait = 1'b0;
    expected = '0;
    tokens = 60;
    far_bucket = 60;
    tx_partial = 1'b0;
    rx_partial = 1'b0;
    credit_vc_next = 0;
    credit_queue.delete();
    last_credit_due = 0.0;
    for (int vc = 0; vc < 8; vc++) begin
      limit_in[vc] = '0;
      started[vc] = '0;
      accepted[vc] = 0;
      released[vc] = 0;
      drained[vc] = 0;
      limit_sent[vc] = 0;
      far_started[vc] = 0;
      far_limit_seen[vc] = 1'b0;
    end
    for (int i = 0; i < 1024; i++) seen_valid[i] = 1'b0;
    remote_in_run[SIDE] = 1'b1;
    remote_sessions[SIDE]++;
    if (SIDE == 0) lls_scoreboard::session_start();
    progress($sformatf("remote %0d: link in run (session %0d)", SIDE, remote_sessions[SIDE]));
  endfunction

  function automatic void enter_init();
    if (SIDE == 0) lls_scoreboard::session_end(oldest_number);
    progress($sformatf("remote %0d: initialization flit from a reset peer, %0d flits unacknowledged are lost",
                       SIDE, flit_number - oldest_number));
    in_run = 1'b0;
    own_init_seen = 1'b1;
    remote_in_run[SIDE] = 1'b0;
  endfunction

  // Sources
  function automatic void refill_sources();
    if (remote_generate[SIDE])
      for (int vc = 0; vc < NUM_VC; vc++)
        while (remote_vc_mask[SIDE][vc] && source[vc].size() < 2 && remote_budget[SIDE] != 0) begin
          source[vc].push_back(lls_scoreboard::make_message(1 - SIDE, vc, chance(10 * remote_line_percent[SIDE])));
          if (remote_budget[SIDE] > 0) remote_budget[SIDE]--;
        end
    while (remote_directed_updates[SIDE].size() > 0)
      update_queue.push_back(remote_directed_updates[SIDE].pop_front());
    if (remote_update_permille[SIDE] > 0 && update_queue.size() < 8 && chance(remote_update_permille[SIDE])) begin
      pool_update_t update;
      int bank;
      do bank = random_below(4); while (!remote_update_bank_mask[SIDE][bank]);
      update.agent = {7'(random_below(128)), 2'(bank)};
      update.vc = 3'(random_below(8));
      update.count = 8'(1 + random_below(remote_update_count_max[SIDE]));
      update_queue.push_back(update);
    end
  endfunction

  function automatic bit credit_available(int vc);
    return ((limit_in[vc] - started[vc]) & 8'hFF) != 0;
  endfunction

  // A line message always ends in the next new flit, and is acknowledged with it
  function automatic void note_start(int vc, message_t message);
    if (SIDE == 0) lls_scoreboard::remote_started(vc, message, flit_number + (is_line(message) ? 1 : 0));
    else lls_scoreboard::ring_ejected(vc, message);
  endfunction

  function automatic void note_update_sent(pool_update_t update);
    if (SIDE == 0) lls_scoreboard::remote_pool_update(update, flit_number);
    else lls_scoreboard::ring_update_sent(update);
  endfunction

  // Build a new sequenced flit, or report that nothing is waiting
  function automatic bit build_new(output flit_t flit);
    header_t header = '0;
    int filled = 0;
    int budget = remote_ignore_tokens[SIDE] ? 20 : (tokens + 7 > 60) ? 60 : tokens + 7;
    flit = '0;
    if (((next_seq - oldest) & 10'h3FF) >= 511) return 1'b0;

    // Finish a line started in the last flit
    while (tx_partial && filled < 4) begin
      flit[96 + 128 * filled +: 128] = data_slot(tx_partial_message, tx_partial_next);
      header.slot_map[2 * filled +: 2] = SLOT_DATA;
      filled++;
      tx_partial_next++;
      if (tx_partial_next == 4) tx_partial = 1'b0;
    end

    // Start messages round robin
    while (filled < 4 && budget >= 5) begin
      int chosen = -1;
      message_t message;
      for (int i = 0; i < NUM_VC; i++) begin
        int vc = (tx_vc_next + i) % NUM_VC;
        if (source[vc].size() > 0 && credit_available(vc)) begin
          chosen = vc;
          break;
        end
      end
      if (chosen < 0) break;
      tx_vc_next = (chosen + 1) % NUM_VC;
      message = source[chosen].pop_front();
      if (remote_line_slots[SIDE] != 0) message[63] = remote_line_slots[SIDE][filled];
      flit[96 + 128 * filled +: 128] = header_slot(message, chosen);
      header.slot_map[2 * filled +: 2] = SLOT_HEADER;
      filled++;
      budget -= 5;
      started[chosen]++;
      note_start(chosen, message);
      if (is_line(message)) begin
        tx_partial = 1'b1;
        tx_partial_message = message;
        tx_partial_next = 0;
        while (tx_partial && filled < 4) begin
          flit[96 + 128 * filled +: 128] = data_slot(message, tx_partial_next);
          header.slot_map[2 * filled +: 2] = SLOT_DATA;
          filled++;
          tx_partial_next++;
          if (tx_partial_next == 4) tx_partial = 1'b0;
        end
      end
    end

    // Place the oldest update, and the next one if it is in another bank
    if (update_queue.size() > 0) begin
      pool_update_t first = update_queue.pop_front();
      header.update0_valid = 1'b1;
      header.update0_agent = first.agent;
      header.update0_vc = first.vc;
      header.update0_count = first.count;
      note_update_sent(first);
      if (remote_same_bank_next[SIDE] > 0) begin
        remote_same_bank_next[SIDE]--;
        header.update1_valid = 1'b1;
        header.update1_agent = first.agent ^ 9'h004;
        header.update1_vc = first.vc;
        header.update1_count = 8'd1;
      end else if (update_queue.size() > 0 && update_queue[0].agent[1:0] != first.agent[1:0]) begin
        pool_update_t second = update_queue.pop_front();
        header.update1_valid = 1'b1;
        header.update1_agent = second.agent;
        header.update1_vc = second.vc;
        header.update1_count = second.count;
        note_update_sent(second);
      end
    end

    if (filled < 4) begin
      if (budget < 5) remote_short_tokens[SIDE]++;
      else remote_short_credit[SIDE]++;
    end
    if (filled == 0 && !header.update0_valid) return 1'b0;
    tokens = budget;
    header.kind = KIND_SEQUENCED;
    header.seq = next_seq;
    flit[95:0] = header;
    replay_store[next_seq] = sequenced_part(flit);
    next_seq++;
    flit_number++;
    remote_new_flits[SIDE]++;
    return 1'b1;
  endfunction

  // Error flits
  // A flit built now reaches the write side of the block's receive FIFO 21.5
  // PHY cycles later: 20 cycles of channel, half a cycle to the port register
  // and one to the write. The FIFO read register takes it at the fourth ring
  // edge after that write, and each flit's lag counts the ring edges from there
  // to its error. A group starts only where every flit's error falls on one
  // edge and no write lies within 10 ps of a ring edge.
  error_flit_t error_group [$];
  int error_next = 0;

  function automatic bit plan_error_group(output longint error_edge);
    error_edge = -1;
    foreach (remote_error_flits[SIDE][i]) begin
      real write_time = $realtime + (21.5 + i) * phy_rx_period_ns;
      longint at = next_ring_edge(write_time) + 3 + remote_error_flits[SIDE][i].lag;
      if (near_ring_edge(write_time)) return 1'b0;
      if (error_edge >= 0 && at != error_edge) return 1'b0;
      error_edge = at;
    end
    return 1'b1;
  endfunction

  function automatic flit_t error_flit(error_flit_t plan);
    header_t header = '0;
    flit_t flit = '0;
    header.kind = KIND_SEQUENCED;
    case (plan.content)
      ERROR_FLIT_CONTROL: begin
        header.kind = KIND_CONTROL;
      end
      ERROR_FLIT_RESERVED_TYPE: begin
        header.kind = KIND_RESERVED;
      end

      // A header message beyond the credits of a full region
      ERROR_FLIT_FULL_REGION: begin
        message_t message = lls_scoreboard::make_message(1 - SIDE, remote_full_vc[SIDE], 1'b0);
        flit[96 +: 128] = header_slot(message, remote_full_vc[SIDE]);
        header.slot_map[1:0] = SLOT_HEADER;
      end

      // A message on vc 0, then one beyond the full region a cycle later
      ERROR_FLIT_TWO_MESSAGES: begin
        message_t message = lls_scoreboard::make_message(1 - SIDE, 0, 1'b0);
        message_t beyond = lls_scoreboard::make_message(1 - SIDE, remote_full_vc[SIDE], 1'b0);
        if (!credit_available(0)) fail($sformatf("remote %0d: no credit on vc 0 for an error flit's message", SIDE));
        flit[96 +: 128] = header_slot(message, 0);
        flit[224 +: 128] = header_slot(beyond, remote_full_vc[SIDE]);
        header.slot_map[3:0] = {SLOT_HEADER, SLOT_HEADER};
        started[0]++;
        note_start(0, message);
      end

      // Line data in slot 0 with no line open
      ERROR_FLIT_MALFORMED: begin
        flit[96 +: 128] = {random64(), random64()};
        header.slot_map[1:0] = SLOT_DATA;
      end

      // A real update, and a second one in its bank that the block drops
      ERROR_FLIT_SAME_BANK: begin
        pool_update_t update;
        update.agent = 9'(random_below(512));
        update.vc = 3'(random_below(8));
        update.count = 8'(1 + random_below(3));
        header.update0_valid = 1'b1;
        header.update0_agent = update.agent;
        header.update0_vc = update.vc;
        header.update0_count = update.count;
        header.update1_valid = 1'b1;
        header.update1_agent = update.agent ^ 9'h004;
        header.update1_vc = update.vc;
        header.update1_count = 8'd1;
        note_update_sent(update);
      end
      default: ;
    endcase
    header.seq = next_seq;
    flit[95:0] = header;
    if (header.kind == KIND_SEQUENCED) begin
      replay_store[next_seq] = sequenced_part(flit);
      next_seq++;
      flit_number++;
      remote_new_flits[SIDE]++;
    end
    return flit;
  endfunction

  // Queue an accepted message's credit, one drained a ring cycle
  function automatic void queue_credit(int vc);
    credit_return_t entry;
    entry.vc = vc;
    entry.due = $realtime + remote_credit_delay_ns[SIDE];
    if (entry.due < last_credit_due + ring_period_ns) entry.due = last_credit_due + ring_period_ns;
    last_credit_due = entry.due;
    credit_queue.push_back(entry);
  endfunction

  function automatic void release_credits();
    while (credit_queue.size() > 0 && credit_queue[0].due <= $realtime) begin
      credit_return_t entry = credit_queue.pop_front();
      released[entry.vc]++;
    end
  endfunction

  function automatic flit_t build_flit();
    header_t header;
    flit_t flit = '0;
    int vc;
    int unsigned limit;
    bit bad_ack = 1'b0;
    longint error_edge;

    if (!in_run) begin
      header = '0;
      header.kind = KIND_INIT;
      header.init_seen = own_init_seen;
      return seal(with_header(flit, header));
    end

    // Time out when the oldest flit has not moved
    if (!replaying && next_seq != oldest) begin
      idle_count++;
      if (idle_count >= remote_timeout[SIDE]) begin
        replaying = 1'b1;
        replay_seq = oldest;
        idle_count = 0;
        remote_timeouts[SIDE]++;
      end
    end

    if (error_next < error_group.size()) begin
      flit = error_flit(error_group[error_next]);
      bad_ack = error_group[error_next].bad_ack;
      error_next++;
    end else if (!replaying && !tx_partial && remote_error_flits[SIDE].size() > 0 && plan_error_group(error_edge)) begin
      error_group = remote_error_flits[SIDE];
      remote_error_flits[SIDE].delete();
      remote_error_edge[SIDE] = error_edge;
      remote_error_groups[SIDE]++;
      flit = error_flit(error_group[0]);
      bad_ack = error_group[0].bad_ack;
      error_next = 1;
    end else if (replaying) begin
      flit = replay_store[replay_seq];
      flit[1:0] = KIND_SEQUENCED;
      replay_seq++;
      if (replay_seq == next_seq) replaying = 1'b0;
      remote_replayed_flits[SIDE]++;
    end else if (!build_new(flit)) begin
      flit = '0;
      header = '0;
      header.kind = KIND_CONTROL;
      header.seq = next_seq;
      flit[95:0] = header;
    end

    // Fill the cumulative fields at transmission
    header = header_of(flit);
    header.ack = bad_ack ? expected + 10'd512 : expected;
    header.nak = nak_pending;
    if (nak_pending) remote_naks_sent[SIDE]++;
    nak_pending = 1'b0;
    vc = credit_vc_next;
    credit_vc_next = (credit_vc_next + 1) % NUM_VC;
    release_credits();
    if (remote_hold_vc[SIDE] != vc) begin
      int unsigned freed = remote_credit_at_once[SIDE] ? accepted[vc] : released[vc];
      if (freed > drained[vc]) drained[vc] = freed;
    end
    limit = drained[vc] + remote_region[SIDE][vc];
    if (limit > limit_sent[vc]) limit_sent[vc] = limit;
    header.credit_vc = 3'(vc);
    header.credit_limit = limit[7:0];
    return seal(with_header(flit, header));
  endfunction

  // Channel faults
  function automatic channel_entry_t apply_faults(int index, channel_entry_t entry);
    header_t header = header_of(entry.flit);
    if (!entry.valid) return entry;
    if (channel[index].blackout) begin
      channel[index].dropped++;
      entry.valid = 1'b0;
      return entry;
    end
    if (header.nak && channel[index].drop_next_nak > 0) begin
      channel[index].drop_next_nak--;
      channel[index].naks_dropped++;
      entry.valid = 1'b0;
      return entry;
    end
    if (header.kind == KIND_SEQUENCED) begin
      if (channel[index].drop_next > 0
          || (channel[index].drop_sequenced_permille > 0 && chance(channel[index].drop_sequenced_permille))) begin
        if (channel[index].drop_next > 0) channel[index].drop_next--;
        channel[index].dropped++;
        entry.valid = 1'b0;
        return entry;
      end
      if (channel[index].bad_slot_next > 0) begin
        channel[index].bad_slot_next--;
        channel[index].bad_slots++;
        header.slot_map[1:0] = SLOT_RESERVED;
        entry.flit = seal(with_header(entry.flit, header));
        return entry;
      end
      if (channel[index].corrupt_next > 0) begin
        int position = random_below(640);
        channel[index].corrupt_next--;
        channel[index].corrupted++;
        entry.flit[position] = ~entry.flit[position];
        return entry;
      end
    end else if (header.kind == KIND_CONTROL) begin
      if (channel[index].drop_control_permille > 0 && chance(channel[index].drop_control_permille)) begin
        channel[index].dropped++;
        entry.valid = 1'b0;
        return entry;
      end
    end
    if (header.kind != KIND_INIT && channel[index].corrupt_permille > 0 && chance(channel[index].corrupt_permille)) begin
      int position = random_below(640);
      channel[index].corrupted++;
      entry.flit[position] = ~entry.flit[position];
    end
    return entry;
  endfunction

  // Count transmit cycles after the PHY reset rises
  int cycles_after_reset = 0;

  always @(posedge clk_tx)
    if (!rst_tx_n) cycles_after_reset = 0;
    else if (cycles_after_reset < 1000000) cycles_after_reset++;

  // The PHY sends nothing during its reset and in the seven cycles after it, so the
  // first flit can reach the pins in the eighth cycle. Flits of the link layer meanwhile
  // are lost and recovered by replay.
  function automatic bit pins_open();
    return rst_tx_n === 1'b1 && cycles_after_reset >= 8;
  endfunction

  // Transmit: one flit a cycle into the channel
  always @(negedge clk_tx) begin
    channel_entry_t entry;
    channel_entry_t head;
    tx_cycle++;
    refill_sources();
    if (remote_wake_after_reset[SIDE] && pins_open()) begin
      remote_wake_after_reset[SIDE] = 1'b0;
      remote_silent[SIDE] = 1'b0;
      remote_bypass_next[SIDE] = 1'b1;
    end
    entry.valid = 1'b0;
    entry.flit = '0;
    if (!remote_silent[SIDE]) begin
      entry.flit = build_flit();
      entry.valid = 1'b1;
    end
    entry = apply_faults(OUT, entry);
    entry.due = tx_cycle + CHANNEL_CYCLES;

    // Put a flit on the pins at once, while the channel holds none
    if (remote_bypass_next[SIDE] && entry.valid && header_of(entry.flit).kind == KIND_SEQUENCED) begin
      out_channel.delete();
      entry.due = tx_cycle;
      remote_bypass_next[SIDE] = 1'b0;
    end
    out_channel.push_back(entry);
    if (entry.valid && header_of(entry.flit).kind == KIND_SEQUENCED && header_of(entry.flit).update0_valid)
      remote_update_flits_queued[SIDE]++;

    tx_valid <= 1'b0;
    tx_flit <= '0;
    if (out_channel[0].due <= tx_cycle) begin
      head = out_channel.pop_front();
      if (head.valid && !pins_open()) begin
        head.valid = 1'b0;
        remote_lost_in_reset[SIDE]++;
      end
      tx_valid <= head.valid;
      tx_flit <= head.valid ? head.flit : '0;
      if (head.valid && header_of(head.flit).kind == KIND_SEQUENCED) begin
        remote_sequenced_driven[SIDE]++;
        if (header_of(head.flit).update0_valid) remote_update_flits_driven[SIDE]++;
      end
    end
  end

  // Receive
  function automatic void request_replay();
    if (!nak_wait) begin
      nak_pending = 1'b1;
      nak_wait = 1'b1;
    end
  endfunction

  function automatic void take_ack(logic [9:0] ack, logic nak);
    int span = (next_seq - oldest) & 10'h3FF;
    int offset = (ack - oldest) & 10'h3FF;
    if (offset > span) begin
      fail($sformatf("remote %0d: ack %0d outside the window %0d to %0d", SIDE, ack, oldest, next_seq));
      return;
    end
    if (offset != 0) begin
      oldest = ack;
      oldest_number += offset;
      remote_oldest_number[SIDE] = oldest_number;
      idle_count = 0;
      if (replaying && ((replay_seq - oldest) & 10'h3FF) > (span - offset)) replay_seq = oldest;
    end
    if (nak) begin
      remote_naks_received[SIDE]++;
      if (ack != next_seq) begin
        replaying = 1'b1;
        replay_seq = ack;
      end
    end
    if (replaying && replay_seq == next_seq) replaying = 1'b0;
  endfunction

  // A limit never gives more credits than the peer's region has entries
  function automatic void take_credit(int vc, logic [7:0] limit);
    int region = peer_region(vc);
    int available = (limit - started[vc]) & 8'hFF;
    if (vc >= NUM_VC) begin
      fail($sformatf("remote %0d: credit limit for vc %0d, which does not exist", SIDE, vc));
      return;
    end
    remote_limits_checked[SIDE]++;
    if (available > region)
      fail($sformatf("remote %0d: credit limit %0d for vc %0d gives %0d credits after %0d starts, but the region has %0d entries",
                     SIDE, limit, vc, available, started[vc], region));
    if (far_limit_seen[vc]) begin
      if (((limit - limit_in[vc]) & 8'hFF) > 128)
        fail($sformatf("remote %0d: credit limit for vc %0d went back from %0d to %0d", SIDE, vc, limit_in[vc], limit));
    end else if (check_first_limit && int'(limit) != region) begin
      fail($sformatf("remote %0d: first credit limit of vc %0d is %0d, expected the region size %0d",
                     SIDE, vc, limit, region));
    end
    far_limit_seen[vc] = 1'b1;
    limit_in[vc] = limit;
  endfunction

  function automatic void deliver(int vc, message_t message);
    if (SIDE == 0) lls_scoreboard::remote_received(vc, message);
    else lls_scoreboard::ring_injected(vc, message);
  endfunction

  function automatic void deliver_update(logic [8:0] agent, logic [2:0] vc, logic [7:0] count);
    pool_update_t update;
    update.agent = agent;
    update.vc = vc;
    update.count = count;
    if (SIDE == 0) lls_scoreboard::remote_update_received(update);
    else lls_scoreboard::credit_returned(agent, 64'(count) << (8 * vc));
  endfunction

  function automatic void accept(flit_t flit);
    header_t header = header_of(flit);
    int starts = 0;
    bit empty_seen = 1'b0;
    flit_t part = sequenced_part(flit);

    if (seen_valid[header.seq] && seen_store[header.seq] != part)
      fail($sformatf("remote %0d: flit %0d differs from its earlier transmission", SIDE, header.seq));
    seen_store[header.seq] = part;
    seen_valid[header.seq] = 1'b1;
    seen_valid[(header.seq + 10'd512) & 10'h3FF] = 1'b0;
    expected++;
    nak_wait = 1'b0;
    far_bucket = ((far_bucket > 60) ? 60 : far_bucket) + 7;

    for (int i = 0; i < 4; i++) begin
      logic [1:0] code = slot_code(header, i);
      logic [127:0] slot = slot_of(flit, i);
      if (code != SLOT_EMPTY && empty_seen)
        fail($sformatf("remote %0d: flit %0d has a filled slot %0d after an empty one", SIDE, header.seq, i));
      case (code)
        SLOT_EMPTY: begin
          empty_seen = 1'b1;
          if (rx_partial)
            fail($sformatf("remote %0d: flit %0d slot %0d is empty where line data is due", SIDE, header.seq, i));
          rx_partial = 1'b0;
        end
        SLOT_HEADER: begin
          int vc = int'(slot[67:64]);
          if (rx_partial) begin
            fail($sformatf("remote %0d: flit %0d slot %0d holds a header where line data is due", SIDE, header.seq, i));
            rx_partial = 1'b0;
          end
          if (slot[127:68] != '0 || vc >= NUM_VC) begin
            fail($sformatf("remote %0d: flit %0d slot %0d header slot has vc %0d or nonzero upper bits",
                           SIDE, header.seq, i, vc));
          end else begin
            starts++;
            far_started[vc]++;
            accepted[vc]++;
            queue_credit(vc);
            if (far_started[vc] > limit_sent[vc])
              fail($sformatf("remote %0d: message %0d on vc %0d started beyond the credit limit %0d",
                             SIDE, far_started[vc], vc, limit_sent[vc]));
            if (slot[63]) begin
              rx_partial = 1'b1;
              rx_partial_message = '0;
              rx_partial_message[63:0] = slot[63:0];
              rx_partial_vc = vc;
              rx_partial_next = 0;
            end else begin
              message_t message = '0;
              message[63:0] = slot[63:0];
              deliver(vc, message);
            end
          end
        end
        SLOT_DATA: begin
          if (!rx_partial) begin
            fail($sformatf("remote %0d: flit %0d slot %0d holds line data where none is due", SIDE, header.seq, i));
          end else begin
            rx_partial_message[64 + 128 * rx_partial_next +: 128] = slot;
            rx_partial_next++;
            if (rx_partial_next == 4) begin
              rx_partial = 1'b0;
              deliver(rx_partial_vc, rx_partial_message);
            end
          end
        end
        default: fail($sformatf("remote %0d: flit %0d slot %0d has the reserved code", SIDE, header.seq, i));
      endcase
    end

    // Count the block's part-filled flits, and those that its start limit closed
    if (SIDE == 0 && measuring && header.slot_map[7:6] == SLOT_EMPTY) begin
      stall_block_part_filled++;
      if (far_bucket < 5 * (starts + 1)) stall_block_start_limit++;
    end

    far_bucket -= 5 * starts;
    if (far_bucket < 0)
      fail($sformatf("remote %0d: flit %0d starts %0d messages, beyond 12 + 1.4 n over the last n flits",
                     SIDE, header.seq, starts));

    if (header.update0_valid) deliver_update(header.update0_agent, header.update0_vc, header.update0_count);
    if (header.update1_valid) begin
      if (header.update0_valid && header.update1_agent[1:0] == header.update0_agent[1:0]) begin
        if (SIDE == 0) fail($sformatf("remote %0d: flit %0d carries two updates for bank %0d",
                                      SIDE, header.seq, header.update0_agent[1:0]));
      end else begin
        deliver_update(header.update1_agent, header.update1_vc, header.update1_count);
      end
    end
  endfunction

  // Every duplicate must repeat the sequenced part of the copy that was accepted
  function automatic void compare_duplicate(flit_t flit);
    header_t header = header_of(flit);
    flit_t part = sequenced_part(flit);
    if (!seen_valid[header.seq]) begin
      fail($sformatf("remote %0d: duplicate of flit %0d, which was never accepted in this session: %s",
                     SIDE, header.seq, describe(flit)));
      return;
    end
    remote_duplicates_compared[SIDE]++;
    if (header.slot_map != '0) remote_duplicates_with_slots[SIDE][header.seq[8]]++;
    if (seen_store[header.seq] != part) begin
      header_t first = header_of(seen_store[header.seq]);
      int slot = -1;
      for (int i = 3; i >= 0; i--)
        if (slot_of(seen_store[header.seq], i) != slot_of(part, i)) slot = i;
      fail($sformatf("remote %0d: replayed flit %0d differs from the copy accepted (slot map %b, was %b; updates %0d/%0d, were %0d/%0d; first slot that differs %0d)",
                     SIDE, header.seq, header.slot_map, first.slot_map, header.update0_valid, header.update1_valid,
                     first.update0_valid, first.update1_valid, slot));
    end
  endfunction

  function automatic void receive_run(flit_t flit);
    header_t header = header_of(flit);
    int distance;

    if (header.kind == KIND_INIT) begin
      if (!header.init_seen) enter_init();
      return;
    end
    take_ack(header.ack, header.nak);
    take_credit(int'(header.credit_vc), header.credit_limit);

    if (header.kind == KIND_CONTROL) begin
      if (header.slot_map != '0 || header.update0_valid || header.update1_valid)
        fail($sformatf("remote %0d: control flit carries slots or updates: %s", SIDE, describe(flit)));
      if (header.seq != expected) request_replay();
      return;
    end

    distance = (header.seq - expected) & 10'h3FF;
    if (distance == 0) begin
      accept(flit);
    end else if (distance < 512) begin
      if (remote_lossless[SIDE])
        fail($sformatf("remote %0d: sequenced flit %0d arrived while flit %0d was expected, in session %0d on a channel that loses nothing: %s",
                       SIDE, header.seq, expected, remote_sessions[SIDE], describe(flit)));

      // Lost flit ahead: keep this copy to compare with its replay
      if (seen_valid[header.seq] && seen_store[header.seq] != sequenced_part(flit))
        fail($sformatf("remote %0d: flit %0d differs from its earlier transmission", SIDE, header.seq));
      seen_store[header.seq] = sequenced_part(flit);
      seen_valid[header.seq] = 1'b1;
      request_replay();
    end else begin
      compare_duplicate(flit);
    end
  endfunction

  function automatic void receive(flit_t flit);
    header_t header = header_of(flit);
    bit reserved_slot = 1'b0;

    if (!crc_good(flit)) begin
      remote_bad_crc[SIDE]++;
      if (in_run) request_replay();
      return;
    end
    for (int i = 0; i < 4; i++) if (slot_code(header, i) == SLOT_RESERVED) reserved_slot = 1'b1;
    if (header.kind == KIND_RESERVED || reserved_slot) begin
      if (SIDE == 0) fail($sformatf("remote %0d: reserved type or slot code: %s", SIDE, describe(flit)));
      if (in_run) request_replay();
      return;
    end
    if (header.reserved != '0)
      fail($sformatf("remote %0d: reserved header bits are %03h", SIDE, header.reserved));

    if (!in_run) begin
      if (header.kind == KIND_INIT) begin
        if (header.seq != '0) fail($sformatf("remote %0d: initialization flit with seq %0d", SIDE, header.seq));
        own_init_seen = 1'b1;
        if (header.init_seen) enter_run();
      end else if (own_init_seen) begin
        enter_run();
        receive_run(flit);
      end
      return;
    end
    receive_run(flit);
  endfunction

  // The channel runs on its own clock, so flits already sent still arrive while
  // the block's transmit clock is stopped. A flit is taken only in a cycle in
  // which that clock rose, because the pins keep their last value meanwhile.
  bit rx_port_ran = 1'b0;

  always @(posedge rx_port_clock) rx_port_ran = 1'b1;

  always @(negedge clk_rx) begin
    channel_entry_t entry;
    rx_cycle++;
    entry.valid = rx_port_ran && (rx_valid === 1'b1);
    rx_port_ran = 1'b0;
    entry.flit = entry.valid ? rx_flit : '0;
    entry.due = rx_cycle + CHANNEL_CYCLES;
    in_channel.push_back(entry);
    if (in_channel[0].due <= rx_cycle) begin
      entry = apply_faults(IN, in_channel.pop_front());
      if (entry.valid) receive(entry.flit);
    end
  end

endmodule
