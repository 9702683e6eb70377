diff --git a/lls_bench.sv b/lls_bench.sv
index a75c1f9..4f09bed 100644
--- a/lls_bench.sv
+++ b/lls_bench.sv
@@ -162,6 +162,47 @@ package lls_bench;
   int ring_eject_credits [8];
   int ring_update_credits = 0;
 
+  // Protocol errors on request
+  // A stray eject or pool update goes out in the next ring cycle whatever the
+  // credits, and neither the scoreboard nor the credit counts see it. The
+  // remote sends its error flits as one group in consecutive PHY cycles, and
+  // reports the ring edge at which their errors are registered.
+  localparam int ERROR_FLIT_CONTROL = 0;
+  localparam int ERROR_FLIT_FULL_REGION = 1;
+  localparam int ERROR_FLIT_TWO_MESSAGES = 2;
+  localparam int ERROR_FLIT_MALFORMED = 3;
+  localparam int ERROR_FLIT_RESERVED_TYPE = 4;
+  localparam int ERROR_FLIT_SAME_BANK = 5;
+
+  typedef struct {
+    int content;
+    bit bad_ack;
+    int lag;
+  } error_flit_t;
+
+  int ring_stray_eject_vc = -1;
+  int ring_stray_update_vc = -1;
+  error_flit_t remote_error_flits [2][$];
+  int remote_full_vc [2];
+  int remote_error_groups [2];
+  longint remote_error_edge [2];
+  real ring_period_ns = 0.709;
+  real phy_rx_period_ns = 0.9997;
+
+  // Ring edge numbers, counted from the first rising edge of clk_ring as 0
+  function automatic longint last_ring_edge(real time_ns);
+    return longint'($floor((time_ns + 0.005) / ring_period_ns - 0.5));
+  endfunction
+
+  function automatic longint next_ring_edge(real time_ns);
+    return longint'($floor(time_ns / ring_period_ns - 0.5)) + 1;
+  endfunction
+
+  function automatic bit near_ring_edge(real time_ns);
+    real phase = time_ns / ring_period_ns - 0.5;
+    return (phase - $floor(phase)) * ring_period_ns < 0.01 || ($ceil(phase) - phase) * ring_period_ns < 0.01;
+  endfunction
+
   // Throughput window and the stalls seen at the ports in it
   bit measuring = 1'b0;
   longint stall_ring_cycles = 0;
@@ -204,6 +245,10 @@ package lls_bench;
       remote_same_bank_next[side] = 0;
       remote_line_slots[side] = 0;
       remote_directed_updates[side].delete();
+      remote_error_flits[side].delete();
+      remote_full_vc[side] = 0;
+      remote_error_groups[side] = 0;
+      remote_error_edge[side] = -1;
       remote_in_run[side] = 1'b0;
       remote_sessions[side] = 0;
       remote_naks_sent[side] = 0;
@@ -236,6 +281,8 @@ package lls_bench;
     ring_eject_vc_mask = (1 << vcs) - 1;
     ring_eject_budget = -1;
     ring_invalid_ejects = 0;
+    ring_stray_eject_vc = -1;
+    ring_stray_update_vc = -1;
     ring_inject_initial = 4;
     ring_inject_hold_mask = 0;
     ring_crd_initial = 4;
diff --git a/lls_remote_model.sv b/lls_remote_model.sv
index 4c67553..040ed17 100644
--- a/lls_remote_model.sv
+++ b/lls_remote_model.sv
@@ -265,11 +265,101 @@ module lls_remote_model
     return 1'b1;
   endfunction
 
+  // Error flits
+  // A flit built now reaches the write side of the block's receive FIFO 21.5
+  // PHY cycles later: 20 cycles of channel, half a cycle to the port register
+  // and one to the write. The FIFO read register takes it at the fourth ring
+  // edge after that write, and each flit's lag counts the ring edges from there
+  // to its error. A group starts only where every flit's error falls on one
+  // edge and no write lies within 10 ps of a ring edge.
+  error_flit_t error_group [$];
+  int error_next = 0;
+
+  function automatic bit plan_error_group(output longint error_edge);
+    error_edge = -1;
+    foreach (remote_error_flits[SIDE][i]) begin
+      real write_time = $realtime + (21.5 + i) * phy_rx_period_ns;
+      longint at = next_ring_edge(write_time) + 3 + remote_error_flits[SIDE][i].lag;
+      if (near_ring_edge(write_time)) return 1'b0;
+      if (error_edge >= 0 && at != error_edge) return 1'b0;
+      error_edge = at;
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic flit_t error_flit(error_flit_t plan);
+    header_t header = '0;
+    flit_t flit = '0;
+    header.kind = KIND_SEQUENCED;
+    case (plan.content)
+      ERROR_FLIT_CONTROL: begin
+        header.kind = KIND_CONTROL;
+      end
+      ERROR_FLIT_RESERVED_TYPE: begin
+        header.kind = KIND_RESERVED;
+      end
+
+      // A header message beyond the credits of a full region
+      ERROR_FLIT_FULL_REGION: begin
+        message_t message = lls_scoreboard::make_message(1 - SIDE, remote_full_vc[SIDE], 1'b0);
+        flit[96 +: 128] = header_slot(message, remote_full_vc[SIDE]);
+        header.slot_map[1:0] = SLOT_HEADER;
+      end
+
+      // A message on vc 0, then one beyond the full region a cycle later
+      ERROR_FLIT_TWO_MESSAGES: begin
+        message_t message = lls_scoreboard::make_message(1 - SIDE, 0, 1'b0);
+        message_t beyond = lls_scoreboard::make_message(1 - SIDE, remote_full_vc[SIDE], 1'b0);
+        if (!credit_available(0)) fail($sformatf("remote %0d: no credit on vc 0 for an error flit's message", SIDE));
+        flit[96 +: 128] = header_slot(message, 0);
+        flit[224 +: 128] = header_slot(beyond, remote_full_vc[SIDE]);
+        header.slot_map[3:0] = {SLOT_HEADER, SLOT_HEADER};
+        started[0]++;
+        note_start(0, message);
+      end
+
+      // Line data in slot 0 with no line open
+      ERROR_FLIT_MALFORMED: begin
+        flit[96 +: 128] = {random64(), random64()};
+        header.slot_map[1:0] = SLOT_DATA;
+      end
+
+      // A real update, and a second one in its bank that the block drops
+      ERROR_FLIT_SAME_BANK: begin
+        pool_update_t update;
+        update.agent = 9'(random_below(512));
+        update.vc = 3'(random_below(8));
+        update.count = 8'(1 + random_below(3));
+        header.update0_valid = 1'b1;
+        header.update0_agent = update.agent;
+        header.update0_vc = update.vc;
+        header.update0_count = update.count;
+        header.update1_valid = 1'b1;
+        header.update1_agent = update.agent ^ 9'h004;
+        header.update1_vc = update.vc;
+        header.update1_count = 8'd1;
+        note_update_sent(update);
+      end
+      default: ;
+    endcase
+    header.seq = next_seq;
+    flit[95:0] = header;
+    if (header.kind == KIND_SEQUENCED) begin
+      replay_store[next_seq] = sequenced_part(flit);
+      next_seq++;
+      flit_number++;
+      remote_new_flits[SIDE]++;
+    end
+    return flit;
+  endfunction
+
   function automatic flit_t build_flit();
     header_t header;
     flit_t flit = '0;
     int vc;
     int unsigned limit;
+    bit bad_ack = 1'b0;
+    longint error_edge;
 
     if (!in_run) begin
       header = '0;
@@ -289,7 +379,19 @@ module lls_remote_model
       end
     end
 
-    if (replaying) begin
+    if (error_next < error_group.size()) begin
+      flit = error_flit(error_group[error_next]);
+      bad_ack = error_group[error_next].bad_ack;
+      error_next++;
+    end else if (!replaying && !tx_partial && remote_error_flits[SIDE].size() > 0 && plan_error_group(error_edge)) begin
+      error_group = remote_error_flits[SIDE];
+      remote_error_flits[SIDE].delete();
+      remote_error_edge[SIDE] = error_edge;
+      remote_error_groups[SIDE]++;
+      flit = error_flit(error_group[0]);
+      bad_ack = error_group[0].bad_ack;
+      error_next = 1;
+    end else if (replaying) begin
       flit = replay_store[replay_seq];
       flit[1:0] = KIND_SEQUENCED;
       replay_seq++;
@@ -305,7 +407,7 @@ module lls_remote_model
 
     // Fill the cumulative fields at transmission
     header = header_of(flit);
-    header.ack = expected;
+    header.ack = bad_ack ? expected + 10'd512 : expected;
     header.nak = nak_pending;
     if (nak_pending) remote_naks_sent[SIDE]++;
     nak_pending = 1'b0;
diff --git a/lls_ring_model.sv b/lls_ring_model.sv
index 932f2ab..6294913 100644
--- a/lls_ring_model.sv
+++ b/lls_ring_model.sv
@@ -180,7 +180,11 @@ module lls_ring_model
     ring_ej_valid <= 1'b0;
     ring_ej_vc <= '0;
     ring_ej_msg <= random_message();
-    if (ring_invalid_ejects > 0) begin
+    if (ring_stray_eject_vc >= 0) begin
+      ring_ej_valid <= 1'b1;
+      ring_ej_vc <= 4'(ring_stray_eject_vc);
+      ring_stray_eject_vc = -1;
+    end else if (ring_invalid_ejects > 0) begin
       ring_invalid_ejects--;
       ring_ej_valid <= 1'b1;
       ring_ej_vc <= 4'(NUM_VC + random_below(16 - NUM_VC));
@@ -206,7 +210,13 @@ module lls_ring_model
 
     // Pool updates for the remote socket
     ring_upd_valid <= 1'b0;
-    if (ring_update_enable && ring_update_credits > 0 && chance(ring_update_permille)) begin
+    if (ring_stray_update_vc >= 0) begin
+      ring_upd_valid <= 1'b1;
+      ring_upd_agent <= 9'(random_below(512));
+      ring_upd_vc <= 4'(ring_stray_update_vc);
+      ring_upd_count <= 8'(1 + random_below(ring_update_count_max));
+      ring_stray_update_vc = -1;
+    end else if (ring_update_enable && ring_update_credits > 0 && chance(ring_update_permille)) begin
       pool_update_t update;
       update.agent = 9'(random_below(512));
       update.vc = 3'(random_below(8));
diff --git a/sombor_lls_tb.sv b/sombor_lls_tb.sv
index e0f37c7..34e95b7 100644
--- a/sombor_lls_tb.sv
+++ b/sombor_lls_tb.sv
@@ -1274,6 +1274,9 @@ module sombor_lls_tb;
       fail($sformatf("registers: STATUS_ERRORS is %08h after a burst beyond the start rate, expected only overflows",
                      data));
     drain(3000);
+
+    // Count protocol errors that meet in one cycle, as the error_count run does
+    test_error_count();
   endtask
 
   // Credit pools: the update and return race, saturation, one bank
@@ -1913,6 +1916,295 @@ module sombor_lls_tb;
     drain(5000);
   endtask
 
+  // Protocol errors that meet in one ring cycle
+  // Each source of a protocol error is a bit of a case. The ring port's strays
+  // are registered at the eject port in the cycle after they are driven, and a
+  // cycle later in the packer. The count must advance by the number of errors
+  // in every case, and a case in which two or more meet counts as missed when
+  // it does not. The receive region of the last VC is filled first and
+  // clk_phy_tx stays stopped, so that every staging entry and the pool-update
+  // queue stay full.
+  localparam int SOURCE_EJECT_VC = 0;
+  localparam int SOURCE_UPDATE_VC = 1;
+  localparam int SOURCE_EJECT_FULL = 2;
+  localparam int SOURCE_UPDATE_FULL = 3;
+  localparam int SOURCE_ACK = 4;
+  localparam int SOURCE_RESERVED = 5;
+  localparam int SOURCE_SAME_BANK = 6;
+  localparam int SOURCE_SLOTS = 7;
+  localparam int SOURCE_REGION = 8;
+  localparam int SOURCES = 9;
+  localparam int RING_SOURCES = 'hF;
+
+  string source_names [SOURCES] = '{"eject on a VC at or above NUM_VC", "update with VC bit 3 set",
+                                    "eject to a full VC", "update to a full queue", "ack outside the window",
+                                    "reserved flit type", "two updates in one bank", "data slot where none is due",
+                                    "message beyond a full region"};
+  int protocol_count = 0;
+  int meeting_cases = 0;
+  int meeting_cases_missed = 0;
+
+  function automatic string case_name(int mask);
+    string name = "";
+    for (int source = 0; source < SOURCES; source++)
+      if (mask[source]) name = (name == "") ? source_names[source] : {name, ", ", source_names[source]};
+    return name;
+  endfunction
+
+  // Wait until just after the given rising edge of clk_ring
+  task automatic wait_ring_edge(longint number, string what);
+    if (last_ring_edge($realtime) >= number) begin
+      fail($sformatf("error_count: %s: ring edge %0d had passed when the case was placed", what, number));
+      return;
+    end
+    do @(posedge clk_ring); while (last_ring_edge($realtime) < number);
+    #0.01;
+  endtask
+
+  // Send the remote's error flits, the flit with the latest error first
+  // The read register takes a flit at its pop edge. A reserved type or a second
+  // update in one bank is registered two edges later, data where none is due
+  // three, and an ack outside the window or a message beyond a full region four.
+  // Flits of three consecutive PHY cycles pop in three consecutive ring cycles
+  // only while two PHY cycles last less than three ring cycles, which the
+  // 1.5 GHz grade misses. The receive errors of the largest case therefore
+  // come from flits that pop at edges p, p+1 and p+3: a flit whose second
+  // message is the one beyond the region, which holds the unpacker a cycle
+  // longer, then data where none is due with the ack outside the window, then
+  // the third flit's error.
+  task automatic add_error_flit(int content, bit bad_ack, int lag);
+    error_flit_t flit;
+    flit.content = content;
+    flit.bad_ack = bad_ack;
+    flit.lag = lag;
+    remote_error_flits[0].push_back(flit);
+  endtask
+
+  task automatic place_receive_errors(int mask, output longint error_edge);
+    int groups = remote_error_groups[0];
+    real deadline = $realtime + 300.0;
+    int third = mask[SOURCE_RESERVED] ? ERROR_FLIT_RESERVED_TYPE : ERROR_FLIT_SAME_BANK;
+    error_edge = -1;
+    remote_error_flits[0].delete();
+    if (mask[SOURCE_SLOTS] && (mask[SOURCE_RESERVED] || mask[SOURCE_SAME_BANK])
+        && (mask[SOURCE_ACK] || mask[SOURCE_REGION])) begin
+      if (!mask[SOURCE_ACK] || !mask[SOURCE_REGION]) begin
+        fail($sformatf("error_count: %s: no flits are laid out for this case", case_name(mask)));
+        return;
+      end
+      add_error_flit(ERROR_FLIT_TWO_MESSAGES, 1'b0, 5);
+      add_error_flit(ERROR_FLIT_MALFORMED, 1'b1, 4);
+      add_error_flit(third, 1'b0, 2);
+    end else begin
+      if (mask[SOURCE_ACK] || mask[SOURCE_REGION])
+        add_error_flit(mask[SOURCE_REGION] ? ERROR_FLIT_FULL_REGION : ERROR_FLIT_CONTROL, mask[SOURCE_ACK], 4);
+      if (mask[SOURCE_SLOTS]) add_error_flit(ERROR_FLIT_MALFORMED, 1'b0, 3);
+      if (mask[SOURCE_RESERVED] || mask[SOURCE_SAME_BANK]) add_error_flit(third, 1'b0, 2);
+    end
+    if (remote_error_flits[0].size() == 0) return;
+    while (remote_error_groups[0] == groups && $realtime < deadline) @(posedge clk_ring);
+    if (remote_error_groups[0] == groups) begin
+      fail($sformatf("error_count: %s: the remote found no cycle to send its error flits in within 300 ns",
+                     case_name(mask)));
+      remote_error_flits[0].delete();
+      return;
+    end
+    error_edge = remote_error_edge[0];
+  endtask
+
+  // Drive the ring port's strays so that their errors are registered at edge error_edge
+  task automatic place_ring_errors(int mask, longint error_edge);
+    if (mask[SOURCE_EJECT_FULL] || mask[SOURCE_UPDATE_FULL]) begin
+      wait_ring_edge(error_edge - 2, case_name(mask));
+      if (mask[SOURCE_EJECT_FULL]) ring_stray_eject_vc = random_below(NUM_VC);
+      if (mask[SOURCE_UPDATE_FULL]) ring_stray_update_vc = random_below(8);
+    end
+    if (mask[SOURCE_EJECT_VC] || mask[SOURCE_UPDATE_VC]) begin
+      wait_ring_edge(error_edge - 1, case_name(mask));
+      if (mask[SOURCE_EJECT_VC]) ring_stray_eject_vc = NUM_VC + random_below(16 - NUM_VC);
+      if (mask[SOURCE_UPDATE_VC]) ring_stray_update_vc = 8 + random_below(8);
+    end
+  endtask
+
+  // Read the count and compare it with the count before and the errors added
+  task automatic check_protocol_count(string what, int errors, int expected);
+    logic [31:0] data;
+    reg_read(ADDRESS_STATUS_ERRORS, data);
+    progress($sformatf("error_count: %s: protocol count %0d, was %0d, expected %0d", what, data[15:8], protocol_count,
+                       expected));
+    if (data[7:0] != 0 || data[23:16] != 0)
+      fail($sformatf("error_count: %s: STATUS_ERRORS counts %0d CRC errors and %0d receive FIFO overflows, expected none",
+                     what, data[7:0], data[23:16]));
+    if (int'(data[15:8]) != expected) begin
+      fail($sformatf("error_count: %s: the protocol error count went from %0d to %0d, expected %0d",
+                     what, protocol_count, data[15:8], expected));
+      if (errors >= 2) meeting_cases_missed++;
+    end
+    if (errors >= 2) meeting_cases++;
+    protocol_count = data[15:8];
+  endtask
+
+  // One case: every source of the mask in one ring cycle
+  task automatic error_case(int mask);
+    longint error_edge;
+    int errors = $countones(mask);
+    place_receive_errors(mask, error_edge);
+    if (error_edge < 0) error_edge = last_ring_edge($realtime) + 4;
+    place_ring_errors(mask, error_edge);
+    wait_ring_edge(error_edge + 10, case_name(mask));
+    check_protocol_count($sformatf("%0d at ring edge %0d (%s)", errors, error_edge, case_name(mask)), errors,
+                         (protocol_count + errors > 255) ? 255 : protocol_count + errors);
+  endtask
+
+  // A write of STATUS_ERRORS with the four ring port errors at an edge near it
+  // Ring edge 1 is the first after the clk_reg edge that registers the request.
+  // The ring domain takes the request at edge 3 and decodes the write at edge 4,
+  // and the running total is cleared at edge 5. That clear wins over the errors
+  // registered at edge 1 and before, which would reach the total at edge 5, and
+  // the errors registered at edge 2 are still in the pipeline and are counted
+  // after it. The released design counts an error at the edge after it is
+  // registered, so there the clear also wins over the errors of edges 2 to 4.
+  task automatic clear_case(int edge_number, int expected, string what);
+    real request_time;
+    longint first_edge;
+
+    // Let the last access's acknowledge fall, and keep clk_reg's edge clear of clk_ring's
+    // The access drives the request at the first falling clk_reg edge after its call. The
+    // call is made a quarter period after a rising edge, clear of both edges, because a
+    // call made at a falling edge sees that edge in one simulator and the next in another.
+    wait_ns(60);
+    @(posedge clk_reg);
+    wait_ns(reg_period / 4.0);
+    request_time = $realtime + 0.75 * reg_period;
+    while (near_ring_edge(request_time)) begin
+      wait_ns(reg_period);
+      request_time = $realtime + 0.75 * reg_period;
+    end
+    first_edge = next_ring_edge(request_time);
+
+    // Drive the strays from ahead of the request, since edge 1 needs them two edges early
+    fork
+      reg_write_value(ADDRESS_STATUS_ERRORS, 0);
+      place_ring_errors(RING_SOURCES, first_edge + edge_number - 1);
+      begin
+        wait (reg_req === 1'b1);
+        @(posedge clk_reg);
+        if ($realtime < request_time - 0.001 || $realtime > request_time + 0.001)
+          fail($sformatf("error_count: clear: the request was registered at %0.3f ns, not at %0.3f ns as planned",
+                         $realtime, request_time));
+      end
+    join
+    wait_ns(20);
+    check_protocol_count($sformatf("clear, four errors at ring edge %0d, %0d after the request (%s)",
+                                   first_edge + edge_number - 1, edge_number, what), 0, expected);
+  endtask
+
+  // Wait until the remote has used every credit of the VC
+  task automatic fill_region(int vc);
+    int started = -1;
+    real deadline = $realtime + 4000.0;
+    while ($realtime < deadline) begin
+      wait_ns(300);
+      if (remote.started[vc] == remote.limit_in[vc] && int'(remote.started[vc]) == started) return;
+      started = remote.started[vc];
+    end
+    fail($sformatf("error_count: the remote still had credits for vc %0d after 4000 ns", vc));
+  endtask
+
+  // Wait until the ring has held no eject or update credit for 200 ring cycles
+  task automatic fill_packer();
+    int quiet = 0;
+    real deadline = $realtime + 4000.0;
+    while ($realtime < deadline && quiet < 20) begin
+      ring_cycles(10);
+      quiet++;
+      for (int vc = 0; vc < NUM_VC; vc++) if (ring_eject_credits[vc] != 0) quiet = 0;
+      if (ring_update_credits != 0) quiet = 0;
+    end
+    if (quiet < 20) fail("error_count: the staging entries and the update queue did not fill within 4000 ns");
+  endtask
+
+  task automatic test_error_count();
+    int full_vc = NUM_VC - 1;
+    int left_out [2] = '{SOURCE_RESERVED, SOURCE_SAME_BANK};
+    longint single_edge;
+    ring_period_ns = ring_period;
+    phy_rx_period_ns = phy_rx_period;
+
+    progress("error_count: REPLAY_TIMEOUT 65535 and no remote timeout, so that no replay runs");
+    reg_write_value(ADDRESS_REPLAY_TIMEOUT, 32'hFFFF);
+    remote_timeout[0] = 1000000;
+
+    progress($sformatf("error_count: the remote fills the receive region of vc %0d, whose inject credits are held",
+                       full_vc));
+    ring_inject_hold_mask = 1 << full_vc;
+    remote_vc_mask[0] = 1 << full_vc;
+    remote_line_percent[0] = 0;
+    remote_generate[0] = 1'b1;
+    fill_region(full_vc);
+    remote_generate[0] = 1'b0;
+    remote_full_vc[0] = full_vc;
+
+    progress("error_count: clk_phy_tx stops, and the ring fills every staging entry and the update queue");
+    @(negedge clk_phy_tx);
+    phy_tx_stopped = 1'b1;
+    ring_eject_line_percent = 0;
+    ring_eject_enable = 1'b1;
+    ring_update_enable = 1'b1;
+    ring_update_permille = 1000;
+    fill_packer();
+    ring_eject_enable = 1'b0;
+    ring_update_enable = 1'b0;
+    reg_write_value(ADDRESS_STATUS_ERRORS, 0);
+    check_protocol_count("after a clear", 0, 0);
+
+    progress("error_count: each source alone");
+    for (int source = 0; source < SOURCES; source++) error_case(1 << source);
+
+    progress("error_count: each pair of sources in one ring cycle");
+    for (int first = 0; first < SOURCES; first++)
+      for (int second = first + 1; second < SOURCES; second++)
+        if (first != SOURCE_RESERVED || second != SOURCE_SAME_BANK) error_case((1 << first) | (1 << second));
+
+    progress("error_count: eight errors in one ring cycle, the most that can meet");
+    foreach (left_out[i]) error_case(((1 << SOURCES) - 1) & ~(1 << left_out[i]));
+
+    progress("error_count: single errors in consecutive ring cycles up to 251, then eight in one cycle");
+    single_edge = last_ring_edge($realtime) + 2;
+    for (int count = protocol_count; count < 251; count++) begin
+      wait_ring_edge(single_edge, "single errors");
+      ring_stray_eject_vc = NUM_VC + random_below(16 - NUM_VC);
+      single_edge++;
+    end
+    wait_ring_edge(single_edge + 10, "single errors");
+    check_protocol_count("single errors up to 251", 1, 251);
+    error_case(((1 << SOURCES) - 1) & ~(1 << SOURCE_RESERVED));
+    error_case(RING_SOURCES);
+
+    progress("error_count: a write of STATUS_ERRORS in a cycle with four errors");
+    clear_case(2, 4, "counted after the clear");
+    clear_case(1, 0, "the clear wins");
+
+    figure("error_count_meeting_cases", meeting_cases);
+    figure("error_count_meeting_cases_missed", meeting_cases_missed);
+    progress($sformatf("error_count: %0d of %0d cases in which errors meet were counted short", meeting_cases_missed,
+                       meeting_cases));
+
+    progress("error_count: clk_phy_tx runs again, and the held messages drain");
+    phy_tx_stopped = 1'b0;
+    ring_inject_hold_mask = 0;
+    remote_vc_mask[0] = (1 << NUM_VC) - 1;
+    remote_line_percent[0] = 75;
+    ring_eject_line_percent = 75;
+    ring_update_permille = 100;
+    wait_ns(500);
+    remote_timeout[0] = 400;
+    reg_write_value(ADDRESS_REPLAY_TIMEOUT, 32'h400);
+    reg_write_value(ADDRESS_STATUS_ERRORS, 0);
+    drain(5000);
+    check_errors_register(0, 0, 0, 0, "error_count");
+  endtask
+
   // Run selection
   initial begin
     string test = "workload";
@@ -1956,6 +2248,7 @@ module sombor_lls_tb;
       "link_restart":  test_link_restart();
       "tx_stop":       test_tx_stop();
       "rx_stop":       test_rx_stop();
+      "error_count":   test_error_count();
       default:         fail($sformatf("unknown test %s", test));
     endcase
     progress($sformatf("%s finished", test));
