// Reference model and scoreboard

`timescale 1ns/1ps

package lls_scoreboard;

  import lls_flit::*;
  import lls_bench::*;

  typedef struct {
    message_t    message;
    bit          may_lose;
    int unsigned flit;
    real         noted;
  } expect_t;

  typedef struct {
    pool_update_t update;
    bit           may_lose;
  } ring_update_t;

  typedef struct {
    pool_update_t update;
    int unsigned  flit;
  } pool_entry_t;

  // Messages ejected into the block, waiting at the remote
  expect_t to_remote [8][$];

  // Messages started by the remote, waiting at ring_inj
  expect_t to_ring [8][$];

  // Pool updates from ring_upd, waiting in the remote's received headers
  ring_update_t ring_updates [$];

  // Updates sent by the remote and not yet returned on ring_crd, per agent
  pool_entry_t pool [512][$];
  logic [63:0] last_return [512];

  // Word of each bank's last return, -1 until the first return after a ring reset, and
  // the remote's oldest unacknowledged flit at the bank's last two returns
  int last_word [4];
  int unsigned acknowledged_at_return [4][2];
  int unsigned order_checked = 0;
  int unsigned order_with_waiting = 0;

  // Messages of each VC at the tail of to_remote whose eject credit has not come back,
  // so they are still in their staging entries
  int ungranted [8];
  int initial_credits [8];

  bit reset_pending = 1'b0;
  bit trace = 1'b0;
  int unsigned message_serial = 0;

  int unsigned delivered_to_remote = 0;
  int unsigned delivered_to_ring = 0;
  int unsigned lost_to_remote = 0;
  int unsigned lost_to_ring = 0;
  int unsigned updates_delivered = 0;
  int unsigned updates_lost = 0;
  int unsigned returns_matched = 0;
  longint unsigned credits_returned = 0;
  real latency_to_remote = 0.0;
  real latency_to_ring = 0.0;

  function automatic void clear();
    for (int vc = 0; vc < 8; vc++) begin
      to_remote[vc].delete();
      to_ring[vc].delete();
      ungranted[vc] = 0;
      initial_credits[vc] = 0;
    end
    ring_updates.delete();
    for (int agent = 0; agent < 512; agent++) begin
      pool[agent].delete();
      last_return[agent] = '0;
    end
    reset_pending = 1'b0;
    last_word = '{-1, -1, -1, -1};
    acknowledged_at_return = '{default: '{0, 0}};
    order_checked = 0;
    order_with_waiting = 0;
    message_serial = 0;
    delivered_to_remote = 0;
    delivered_to_ring = 0;
    lost_to_remote = 0;
    lost_to_ring = 0;
    updates_delivered = 0;
    updates_lost = 0;
    returns_matched = 0;
    credits_returned = 0;
    latency_to_remote = 0.0;
    latency_to_ring = 0.0;
  endfunction

  // Build a message that names its direction, VC and serial number
  function automatic message_t make_message(int direction, int vc, bit line);
    message_t message;
    for (int word = 0; word < 9; word++) message[64 * word +: 64] = random64();
    message[63] = line;
    message[62] = direction[0];
    message[59:56] = 4'(vc);
    message[55:24] = message_serial;
    message_serial++;
    return message;
  endfunction

  function automatic bit same_message(message_t expected, message_t actual);
    if (expected[63] != actual[63]) return 1'b0;
    if (expected[63]) return expected == actual;
    return expected[63:0] == actual[63:0];
  endfunction

  function automatic string name_of(message_t message);
    return $sformatf("#%0d (vc %0d, %s)", message[55:24], message[59:56], message[63] ? "line" : "header");
  endfunction

  // Ring to remote
  function automatic void ring_ejected(int vc, message_t message);
    expect_t entry;
    entry.message = message;
    entry.may_lose = 1'b0;
    entry.flit = 0;
    entry.noted = $realtime;
    to_remote[vc].push_back(entry);
    ungranted[vc]++;
  endfunction

  // The first credits after a ring reset are the initial ones, each later one grants the oldest message
  function automatic void eject_credit(int vc, int initial_count);
    if (initial_credits[vc] < initial_count) initial_credits[vc]++;
    else if (ungranted[vc] > 0) ungranted[vc]--;
    else fail($sformatf("ring_ej_credit on vc %0d with no message in the block", vc));
  endfunction

  // Messages that have left their staging entries may be lost when the link re-initializes
  function automatic void mark_granted_lost();
    for (int vc = 0; vc < 8; vc++)
      for (int i = 0; i < to_remote[vc].size() - ungranted[vc]; i++) to_remote[vc][i].may_lose = 1'b1;
  endfunction

  function automatic void remote_received(int vc, message_t message);
    while (to_remote[vc].size() > 0 && to_remote[vc][0].may_lose
           && !same_message(to_remote[vc][0].message, message)) begin
      void'(to_remote[vc].pop_front());
      lost_to_remote++;
    end
    if (to_remote[vc].size() == 0) begin
      fail($sformatf("remote received %s on vc %0d, which the ring never ejected or which came twice",
                     name_of(message), vc));
    end else if (!same_message(to_remote[vc][0].message, message)) begin
      fail($sformatf("remote received %s on vc %0d, expected %s next (order or content)",
                     name_of(message), vc, name_of(to_remote[vc][0].message)));
    end else begin
      latency_to_remote += $realtime - to_remote[vc][0].noted;
      void'(to_remote[vc].pop_front());
      delivered_to_remote++;
    end
  endfunction

  // Remote to ring
  function automatic void remote_started(int vc, message_t message, int unsigned flit);
    expect_t entry;
    entry.message = message;
    entry.may_lose = 1'b0;
    entry.flit = flit;
    entry.noted = $realtime;
    to_ring[vc].push_back(entry);
  endfunction

  function automatic void ring_injected(int vc, message_t message);
    while (to_ring[vc].size() > 0 && to_ring[vc][0].may_lose
           && !same_message(to_ring[vc][0].message, message)) begin
      void'(to_ring[vc].pop_front());
      lost_to_ring++;
    end
    if (to_ring[vc].size() == 0) begin
      fail($sformatf("ring_inj gave %s on vc %0d, which the remote never sent or which came twice",
                     name_of(message), vc));
    end else if (!same_message(to_ring[vc][0].message, message)) begin
      fail($sformatf("ring_inj gave %s on vc %0d, expected %s next (order or content)",
                     name_of(message), vc, name_of(to_ring[vc][0].message)));
    end else begin
      latency_to_ring += $realtime - to_ring[vc][0].noted;
      void'(to_ring[vc].pop_front());
      delivered_to_ring++;
    end
  endfunction

  // Pool updates from the ring to the remote
  function automatic void ring_update_sent(pool_update_t update);
    ring_update_t entry;
    if (trace) progress($sformatf("trace: ring_upd agent %0d vc %0d count %0d", update.agent, update.vc, update.count));
    entry.update = update;
    entry.may_lose = 1'b0;
    ring_updates.push_back(entry);
  endfunction

  function automatic void remote_update_received(pool_update_t update);
    if (trace) progress($sformatf("trace: remote got update agent %0d vc %0d count %0d", update.agent, update.vc, update.count));
    while (ring_updates.size() > 0 && ring_updates[0].may_lose && ring_updates[0].update != update) begin
      void'(ring_updates.pop_front());
      updates_lost++;
    end
    if (ring_updates.size() == 0) begin
      fail($sformatf("remote received pool update agent %0d vc %0d count %0d that ring_upd never gave",
                     update.agent, update.vc, update.count));
    end else if (ring_updates[0].update != update) begin
      fail($sformatf("remote received pool update agent %0d vc %0d count %0d, expected agent %0d vc %0d count %0d",
                     update.agent, update.vc, update.count, ring_updates[0].update.agent,
                     ring_updates[0].update.vc, ring_updates[0].update.count));
    end else begin
      void'(ring_updates.pop_front());
      updates_delivered++;
    end
  endfunction

  // Pool updates from the remote to ring_crd
  function automatic void remote_pool_update(pool_update_t update, int unsigned flit);
    pool_entry_t entry;
    if (trace) progress($sformatf("trace: remote sent update agent %0d vc %0d count %0d in flit %0d", update.agent, update.vc, update.count, flit));
    entry.update = update;
    entry.flit = flit;
    pool[update.agent].push_back(entry);
  endfunction

  // Certainly pending agents
  // A bank may choose its next agent long before a credit lets that choice out on
  // ring_crd, and may hold it while its previous return waits at the shared port. An
  // agent therefore counts against a return only if an update of it is still
  // unreturned and the remote had seen the flit that carried it acknowledged before
  // the bank's return before the previous one appeared. That acknowledgment crossed
  // the block's transmit FIFO and 20 ns of channel after the block accepted the flit,
  // which covers the few ring cycles that the update takes into the bank's pending
  // bits, the two cycles by which the search can miss it, and the return's own path
  // to the port.
  function automatic bit pending_before(int agent, int unsigned acknowledged);
    return pool[agent].size() > 0 && pool[agent][0].flit < acknowledged;
  endfunction

  // A bank returns the lowest pending word above its last return, else the lowest
  // pending word, so a return must never pass over a certainly pending agent of its
  // bank in cyclic order. A word returned twice in a row passes over every other word.
  function automatic void check_return_order(int agent);
    int bank = agent % 4;
    int word = agent / 4;
    bit waiting = 1'b0;
    if (reset_pending) begin
      last_word[bank] = -1;
      acknowledged_at_return[bank] = '{0, 0};
      return;
    end
    if (last_word[bank] >= 0) begin
      order_checked++;
      for (int other_word = 0; other_word < 128; other_word++)
        if (other_word != word && pending_before(4 * other_word + bank, acknowledged_at_return[bank][1]))
          waiting = 1'b1;
      if (waiting) order_with_waiting++;
      for (int step = 1; step < 128; step++) begin
        int passed_word = (last_word[bank] + step) % 128;
        int passed = 4 * passed_word + bank;
        if (passed_word == word) break;
        if (pending_before(passed, acknowledged_at_return[bank][1])) begin
          fail($sformatf("ring_crd returned agent %0d (bank %0d, word %0d) after word %0d, passing over agent %0d (word %0d), whose update in flit %0d was acknowledged two returns of the bank before and is not returned",
                         agent, bank, word, last_word[bank], passed, passed_word, pool[passed][0].flit));
          break;
        end
      end
    end
    last_word[bank] = word;
    acknowledged_at_return[bank][1] = acknowledged_at_return[bank][0];
    acknowledged_at_return[bank][0] = remote_oldest_number[0];
  endfunction

  // A return carries the saturated sum of a prefix of the agent's updates, because
  // the bank takes them in flit order and the return may fall anywhere between them.
  function automatic void credit_returned(int agent, logic [63:0] counts);
    int sums [8];
    int match = -1;
    if (trace) progress($sformatf("trace: ring_crd agent %0d counts %016h", agent, counts));
    check_return_order(agent);
    if (counts == '0 && !reset_pending) begin
      fail($sformatf("ring_crd returned agent %0d with no credits (%0d updates pending)", agent, pool[agent].size()));
      return;
    end
    for (int vc = 0; vc < 8; vc++) sums[vc] = 0;
    for (int taken = 0; taken <= pool[agent].size(); taken++) begin
      bit equal = 1'b1;
      if (taken > 0) begin
        pool_update_t update = pool[agent][taken - 1].update;
        sums[update.vc] = (sums[update.vc] + update.count > 255) ? 255 : sums[update.vc] + update.count;
      end
      for (int vc = 0; vc < 8; vc++)
        if (sums[vc] != int'(counts[8 * vc +: 8])) equal = 1'b0;
      if (equal) match = taken;
    end
    last_return[agent] = counts;
    if (match < 0) begin
      if (reset_pending) return;
      fail($sformatf("ring_crd returned agent %0d counts %016h, which no prefix of its %0d pending updates gives",
                     agent, counts, pool[agent].size()));
      return;
    end
    for (int i = 0; i < match; i++) void'(pool[agent].pop_front());
    for (int vc = 0; vc < 8; vc++) credits_returned += counts[8 * vc +: 8];
    returns_matched++;
  endfunction

  function automatic int pool_pending(int agent);
    return pool[agent].size();
  endfunction

  // Link sessions and resets
  function automatic void ring_reset();
    reset_pending = 1'b1;
    last_word = '{-1, -1, -1, -1};
    acknowledged_at_return = '{default: '{0, 0}};
    for (int vc = 0; vc < 8; vc++) begin
      foreach (to_remote[vc][i]) to_remote[vc][i].may_lose = 1'b1;
      foreach (to_ring[vc][i]) to_ring[vc][i].may_lose = 1'b1;
    end
    foreach (ring_updates[i]) ring_updates[i].may_lose = 1'b1;
    for (int vc = 0; vc < 8; vc++) begin
      ungranted[vc] = 0;
      initial_credits[vc] = 0;
    end
  endfunction

  // Unacknowledged flits are lost when the link re-initializes, and after a
  // reset of the block everything that the remote sent before is lost too.
  // Messages in the block's staging entries survive a re-initialization.
  function automatic void session_end(int unsigned oldest_flit);
    for (int vc = 0; vc < 8; vc++) begin
      foreach (to_ring[vc][i])
        if (reset_pending || to_ring[vc][i].flit >= oldest_flit) to_ring[vc][i].may_lose = 1'b1;
    end
    mark_granted_lost();
    foreach (ring_updates[i]) ring_updates[i].may_lose = 1'b1;
    if (!reset_pending)
      for (int agent = 0; agent < 512; agent++)
        for (int i = pool[agent].size() - 1; i >= 0; i--)
          if (pool[agent][i].flit >= oldest_flit) pool[agent].delete(i);
  endfunction

  // The block drops its slot queue on entering run, so messages granted in initialization may be lost too
  function automatic void session_start();
    mark_granted_lost();
    if (reset_pending)
      for (int agent = 0; agent < 512; agent++) pool[agent].delete();
    reset_pending = 1'b0;
  endfunction

  // Outstanding work that must still arrive
  function automatic int outstanding();
    int count = 0;
    for (int vc = 0; vc < 8; vc++) begin
      foreach (to_remote[vc][i]) if (!to_remote[vc][i].may_lose) count++;
      foreach (to_ring[vc][i]) if (!to_ring[vc][i].may_lose) count++;
    end
    foreach (ring_updates[i]) if (!ring_updates[i].may_lose) count++;
    for (int agent = 0; agent < 512; agent++) count += pool[agent].size();
    return count;
  endfunction

  function automatic string outstanding_text();
    string text = "";
    for (int vc = 0; vc < 8; vc++) begin
      int waiting = 0;
      foreach (to_remote[vc][i]) if (!to_remote[vc][i].may_lose) waiting++;
      if (waiting > 0)
        text = {text, $sformatf(" vc %0d to remote %0d (first %s);", vc, waiting, name_of(to_remote[vc][0].message))};
      waiting = 0;
      foreach (to_ring[vc][i]) if (!to_ring[vc][i].may_lose) waiting++;
      if (waiting > 0)
        text = {text, $sformatf(" vc %0d to ring %0d (first %s);", vc, waiting, name_of(to_ring[vc][0].message))};
    end
    foreach (ring_updates[i])
      if (!ring_updates[i].may_lose) begin
        text = {text, $sformatf(" %0d ring updates;", ring_updates.size())};
        break;
      end
    for (int agent = 0; agent < 512; agent++)
      if (pool[agent].size() > 0) text = {text, $sformatf(" agent %0d %0d unreturned updates;", agent, pool[agent].size())};
    return text;
  endfunction

  // Drop what a reset may have lost, once everything else has arrived
  function automatic void forget_lost();
    for (int vc = 0; vc < 8; vc++) begin
      for (int i = to_remote[vc].size() - 1; i >= 0; i--)
        if (to_remote[vc][i].may_lose) begin
          to_remote[vc].delete(i);
          lost_to_remote++;
        end
      for (int i = to_ring[vc].size() - 1; i >= 0; i--)
        if (to_ring[vc][i].may_lose) begin
          to_ring[vc].delete(i);
          lost_to_ring++;
        end
    end
    for (int i = ring_updates.size() - 1; i >= 0; i--)
      if (ring_updates[i].may_lose) begin
        ring_updates.delete(i);
        updates_lost++;
      end
  endfunction

  function automatic void summary();
    progress($sformatf("scoreboard: %0d messages to the remote, %0d to the ring, %0d pool updates to the remote, %0d returns (%0d credits)",
                       delivered_to_remote, delivered_to_ring, updates_delivered, returns_matched, credits_returned));
    if (delivered_to_remote > 0 && delivered_to_ring > 0)
      progress($sformatf("scoreboard: mean latency %0.1f ns from eject to the remote, %0.1f ns from the remote to ring_inj (20 ns of channel included)",
                         latency_to_remote / delivered_to_remote, latency_to_ring / delivered_to_ring));
    if (lost_to_remote + lost_to_ring + updates_lost > 0)
      progress($sformatf("scoreboard: lost by resets as allowed: %0d to the remote, %0d to the ring, %0d pool updates",
                         lost_to_remote, lost_to_ring, updates_lost));
  endfunction

endpackage
