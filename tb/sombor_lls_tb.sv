// Sombor-LLS top-level testbench

`timescale 1ns/1ps

`ifndef LLS_NUM_VC
`define LLS_NUM_VC 4
`endif

module sombor_lls_tb;

  import lls_flit::*;
  import lls_bench::*;

  localparam int NUM_VC = `LLS_NUM_VC;
  localparam int EJECT_CREDITS = (NUM_VC < 4) ? 2 : 1;

  localparam logic [15:0] ADDRESS_ID             = 16'h0000;
  localparam logic [15:0] ADDRESS_CONFIG         = 16'h0004;
  localparam logic [15:0] ADDRESS_CONTROL        = 16'h0008;
  localparam logic [15:0] ADDRESS_TX_FIFO_LIMIT  = 16'h000C;
  localparam logic [15:0] ADDRESS_REPLAY_TIMEOUT = 16'h0010;
  localparam logic [15:0] ADDRESS_STATUS         = 16'h0014;
  localparam logic [15:0] ADDRESS_STATUS_ERRORS  = 16'h0018;
  localparam logic [15:0] ADDRESS_RX_REGION_SIZE = 16'h0020;
  localparam logic [31:0] BLOCK_ID               = 32'h534C_4C53;

  // Clocks and resets
  logic clk_ring = 1'b0;
  logic clk_phy_tx = 1'b0;
  logic clk_phy_rx = 1'b0;
  logic clk_reg = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_phy_tx_n = 1'b0;
  logic rst_phy_rx_n = 1'b0;
  logic rst_reg_n = 1'b0;

  real ring_period = 0.709;
  real phy_tx_period = 1.0;
  real phy_rx_period = 0.9997;
  real reg_period = 10.0;

  // Clock domains: 0 ring, 1 PHY transmit, 2 PHY receive, 3 register
  real next_edge [4] = '{0.0, 0.0, 0.25, 0.0};

  // Ports
  logic              phy_tx_valid;
  flit_t             phy_tx_flit;
  logic              phy_rx_valid;
  flit_t             phy_rx_flit;
  logic              ring_ej_valid;
  logic [3:0]        ring_ej_vc;
  message_t          ring_ej_msg;
  logic [NUM_VC-1:0] ring_ej_credit;
  logic              ring_inj_valid;
  logic [3:0]        ring_inj_vc;
  message_t          ring_inj_msg;
  logic [NUM_VC-1:0] ring_inj_credit;
  logic              ring_crd_valid;
  logic [8:0]        ring_crd_agent;
  logic [63:0]       ring_crd_count;
  logic              ring_crd_credit;
  logic              ring_upd_valid;
  logic [8:0]        ring_upd_agent;
  logic [3:0]        ring_upd_vc;
  logic [7:0]        ring_upd_count;
  logic              ring_upd_credit;
  logic [543:0]      io_in = '0;
  logic [543:0]      io_out;
  logic              reg_req = 1'b0;
  logic              reg_write = 1'b0;
  logic [15:0]       reg_addr = '0;
  logic [31:0]       reg_wdata = '0;
  logic              reg_ack;
  logic [31:0]       reg_rdata;
  logic              scan_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic [23:0]       scan_in = '0;
  logic [23:0]       scan_out;

  initial begin
    real edge_time = 0.0;
    if (!$value$plusargs("period_ns=%f", ring_period)) ring_period = 0.709;
    forever begin
      edge_time += ring_period / 2.0;
      #(edge_time - $realtime);
      clk_ring = ~clk_ring;
      next_edge[0] = edge_time + ring_period / 2.0;
    end
  end

  // PHY clocks
  // Each PHY clock follows a free-running source, which also clocks the remote's
  // side of the channel. A stopped clock stays low and leaves out whole cycles, so
  // that every cycle it gives has the stated period.
  logic phy_tx_source = 1'b0;
  logic phy_rx_source = 1'b0;
  bit phy_tx_stopped = 1'b0;
  bit phy_rx_stopped = 1'b0;

  initial begin
    real edge_time = 0.0;
    forever begin
      edge_time += phy_tx_period / 2.0;
      #(edge_time - $realtime);
      phy_tx_source = ~phy_tx_source;
      if (!phy_tx_source) clk_phy_tx = 1'b0;
      else if (!phy_tx_stopped) clk_phy_tx = 1'b1;
      next_edge[1] = edge_time + phy_tx_period / 2.0;
    end
  end

  // Start the receive clock a quarter cycle late so that the two PHY clocks drift past each other
  initial begin
    real edge_time = 0.25;
    forever begin
      edge_time += phy_rx_period / 2.0;
      #(edge_time - $realtime);
      phy_rx_source = ~phy_rx_source;
      if (!phy_rx_source) clk_phy_rx = 1'b0;
      else if (!phy_rx_stopped) clk_phy_rx = 1'b1;
      next_edge[2] = edge_time + phy_rx_period / 2.0;
    end
  end

  initial begin
    real edge_time = 0.0;
    forever begin
      edge_time += reg_period / 2.0;
      #(edge_time - $realtime);
      clk_reg = ~clk_reg;
      next_edge[3] = edge_time + reg_period / 2.0;
    end
  end

  sombor_lls dut (
    .clk_ring        (clk_ring),
    .clk_phy_tx      (clk_phy_tx),
    .clk_phy_rx      (clk_phy_rx),
    .clk_reg         (clk_reg),
    .clk_scan        (clk_scan),
    .rst_ring_n      (rst_ring_n),
    .rst_phy_tx_n    (rst_phy_tx_n),
    .rst_phy_rx_n    (rst_phy_rx_n),
    .rst_reg_n       (rst_reg_n),
    .phy_tx_valid    (phy_tx_valid),
    .phy_tx_flit     (phy_tx_flit),
    .phy_rx_valid    (phy_rx_valid),
    .phy_rx_flit     (phy_rx_flit),
    .ring_ej_valid   (ring_ej_valid),
    .ring_ej_vc      (ring_ej_vc),
    .ring_ej_msg     (ring_ej_msg),
    .ring_ej_credit  (ring_ej_credit),
    .ring_inj_valid  (ring_inj_valid),
    .ring_inj_vc     (ring_inj_vc),
    .ring_inj_msg    (ring_inj_msg),
    .ring_inj_credit (ring_inj_credit),
    .ring_crd_valid  (ring_crd_valid),
    .ring_crd_agent  (ring_crd_agent),
    .ring_crd_count  (ring_crd_count),
    .ring_crd_credit (ring_crd_credit),
    .ring_upd_valid  (ring_upd_valid),
    .ring_upd_agent  (ring_upd_agent),
    .ring_upd_vc     (ring_upd_vc),
    .ring_upd_count  (ring_upd_count),
    .ring_upd_credit (ring_upd_credit),
    .io_in           (io_in),
    .io_out          (io_out),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  lls_ring_model #(.NUM_VC(NUM_VC)) ring (
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .ring_ej_valid   (ring_ej_valid),
    .ring_ej_vc      (ring_ej_vc),
    .ring_ej_msg     (ring_ej_msg),
    .ring_ej_credit  (ring_ej_credit),
    .ring_inj_valid  (ring_inj_valid),
    .ring_inj_vc     (ring_inj_vc),
    .ring_inj_msg    (ring_inj_msg),
    .ring_inj_credit (ring_inj_credit),
    .ring_crd_valid  (ring_crd_valid),
    .ring_crd_agent  (ring_crd_agent),
    .ring_crd_count  (ring_crd_count),
    .ring_crd_credit (ring_crd_credit),
    .ring_upd_valid  (ring_upd_valid),
    .ring_upd_agent  (ring_upd_agent),
    .ring_upd_vc     (ring_upd_vc),
    .ring_upd_count  (ring_upd_count),
    .ring_upd_credit (ring_upd_credit)
  );

  lls_remote_model #(.NUM_VC(NUM_VC), .SIDE(0)) remote (
    .clk_tx        (phy_rx_source),
    .clk_rx        (phy_tx_source),
    .rx_port_clock (clk_phy_tx),
    .rst_tx_n      (rst_phy_rx_n),
    .tx_valid      (phy_rx_valid),
    .tx_flit       (phy_rx_flit),
    .rx_valid      (phy_tx_valid),
    .rx_flit       (phy_tx_flit)
  );

  // Pass-through: three ring cycles, no reset
  logic [543:0] io_sent [3];
  int io_cycles = 0;

  always @(negedge clk_ring) begin
    logic [543:0] next_value;
    if (io_cycles >= 3 && io_out !== io_sent[2])
      fail("io_out is not io_in of three ring cycles before");
    for (int word = 0; word < 9; word++) next_value[64 * word +: 64] = random64();
    io_sent[2] = io_sent[1];
    io_sent[1] = io_sent[0];
    io_sent[0] = next_value;
    io_in <= next_value;
    if (io_cycles < 3) io_cycles++;
  end

  // Output checks in the PHY and register domains
  int phy_tx_reset_cycles = 0;
  int ring_reset_tx_cycles = 0;
  int reg_reset_cycles = 0;
  int ring_reset_reg_cycles = 0;
  bit expect_no_flits = 1'b0;
  real quiet_from = 0.0;
  real quiet_until = 0.0;
  bit started = 1'b0;

  always @(negedge clk_phy_tx) begin
    phy_tx_reset_cycles = rst_phy_tx_n ? 0 : phy_tx_reset_cycles + 1;
    ring_reset_tx_cycles = rst_ring_n ? 0 : ring_reset_tx_cycles + 1;
    if (phy_tx_reset_cycles > 6 && phy_tx_valid !== 1'b0)
      fail("phy_tx_valid is not 0 during rst_phy_tx_n");
    if (ring_reset_tx_cycles > 10 && phy_tx_valid !== 1'b0)
      fail("phy_tx_valid is not 0 during rst_ring_n, which empties the transmit FIFO");
    if (started && $isunknown(phy_tx_valid)) fail("phy_tx_valid is unknown after reset");
    if (expect_no_flits && phy_tx_valid === 1'b1)
      fail("the block sends a flit while CONTROL.link_enable is 0");
    if (phy_tx_valid === 1'b1 && $realtime >= quiet_from && $realtime < quiet_until)
      fail($sformatf("the block sends a flit %0.1f ns after CONTROL.link_enable was set, within the 142 ring cycles of initialization",
                     $realtime - (quiet_until - 142 * ring_period)));
  end

  always @(negedge clk_reg) begin
    reg_reset_cycles = rst_reg_n ? 0 : reg_reset_cycles + 1;
    ring_reset_reg_cycles = rst_ring_n ? 0 : ring_reset_reg_cycles + 1;
    if ((reg_reset_cycles > 4 || ring_reset_reg_cycles > 4) && reg_ack !== 1'b0)
      fail("reg_ack is not 0 during a reset");
    if (started && $isunknown(reg_ack)) fail("reg_ack is unknown after reset");
  end

  // Throughput
  longint tx_cycles = 0;
  longint tx_full = 0;
  longint tx_idle = 0;
  longint tx_control = 0;
  longint rx_cycles = 0;
  longint rx_full = 0;

  always @(negedge clk_phy_tx)
    if (measuring) begin
      tx_cycles++;
      if (phy_tx_valid !== 1'b1) tx_idle++;
      else if (header_of(phy_tx_flit).kind != KIND_SEQUENCED) tx_control++;
      else if (full_sequenced(phy_tx_flit)) tx_full++;
    end

  always @(negedge clk_phy_rx)
    if (measuring) begin
      rx_cycles++;
      if (phy_rx_valid === 1'b1 && full_sequenced(phy_rx_flit)) rx_full++;
    end

  // Watchdog
  initial begin
    real limit_ns = 150000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", limit_ns));
    finish_bench();
  end

  // Waiting
  task automatic ring_cycles(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  task automatic at_ring_edge();
    @(posedge clk_ring);
    #0.01;
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  task automatic wait_quiet(real limit_ns, string what);
    real deadline = $realtime + limit_ns;
    while (lls_scoreboard::outstanding() != 0 && $realtime < deadline) #10;
    if (lls_scoreboard::outstanding() != 0)
      fail($sformatf("%s: still outstanding after %0.0f ns:%s", what, limit_ns, lls_scoreboard::outstanding_text()));
  endtask

  task automatic wait_session(int session, real limit_ns);
    real deadline = $realtime + limit_ns;
    while (!(remote_in_run[0] && remote_sessions[0] >= session) && $realtime < deadline) #5;
    if (!(remote_in_run[0] && remote_sessions[0] >= session))
      fail($sformatf("link did not reach run (session %0d) within %0.0f ns", session, limit_ns));
  endtask

  // Register port
  real reg_ack_time = 0.0;
  real reg_request_time = 0.0;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int waited = 0;
    done = 1'b0;
    read_data = '0;
    @(negedge clk_reg);
    while (reg_ack !== 1'b0 && waited < 100) begin
      @(negedge clk_reg);
      waited++;
    end
    if (!rst_reg_n) return;
    reg_request_time = $realtime;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (!rst_reg_n) begin
        reg_req <= 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1 && waited < 200);
    if (reg_ack !== 1'b1) begin
      reg_req <= 1'b0;
      fail($sformatf("register access to %04h not acknowledged within 200 cycles", address));
      return;
    end
    reg_ack_time = $realtime;
    read_data = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (!rst_reg_n) return;
    end while (reg_ack !== 1'b0 && waited < 200);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack of %04h did not fall", address));
    done = 1'b1;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, '0, data, done);
    if (!done) fail($sformatf("register read of %04h did not complete", address));
  endtask

  task automatic reg_write_value(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, address, data, unused, done);
    if (!done) fail($sformatf("register write of %04h did not complete", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s at %04h reads %08h, expected %08h under mask %08h", name, address, data, value, mask));
  endtask

  // Traffic
  task automatic traffic(bit on, int line_percent);
    ring_eject_enable = on;
    ring_eject_line_percent = line_percent;
    remote_generate[0] = on;
    remote_line_percent[0] = line_percent;
  endtask

  function automatic int total(int counts [8]);
    int sum = 0;
    for (int vc = 0; vc < 8; vc++) sum += counts[vc];
    return sum;
  endfunction

  task automatic faults_off();
    for (int side = 0; side < 2; side++) channel[side].blackout = 1'b0;
    for (int side = 0; side < 2; side++) begin
      channel[side].corrupt_permille = 0;
      channel[side].drop_sequenced_permille = 0;
      channel[side].drop_control_permille = 0;
    end
  endtask

  // Stop the sources, let everything arrive, and see every credit home
  task automatic drain(real limit_ns);
    progress("drain: sources stopped");
    traffic(1'b0, 75);
    ring_update_enable = 1'b0;
    remote_update_permille[0] = 0;
    ring_inject_hold_mask = 0;
    ring_crd_hold = 1'b0;
    remote_hold_vc[0] = -1;
    remote_silent[0] = 1'b0;
    faults_off();
    wait_quiet(limit_ns, "drain");
    lls_scoreboard::forget_lost();
    wait_ns(300);
    for (int vc = 0; vc < NUM_VC; vc++)
      if (ring_eject_credits[vc] != EJECT_CREDITS)
        fail($sformatf("after the drain vc %0d holds %0d eject credits, expected %0d", vc, ring_eject_credits[vc],
                       EJECT_CREDITS));
    if (ring_update_credits != 8)
      fail($sformatf("after the drain the ring holds %0d pool-update credits, expected 8", ring_update_credits));
    lls_scoreboard::summary();
  endtask

  // Resets, asserted at once and released on an edge of their own clock
  task automatic release_ring();
    at_ring_edge();
    rst_ring_n = 1'b1;
  endtask

  task automatic release_phy_tx();
    @(posedge clk_phy_tx);
    #0.01;
    rst_phy_tx_n = 1'b1;
  endtask

  task automatic release_phy_rx();
    @(posedge clk_phy_rx);
    #0.01;
    rst_phy_rx_n = 1'b1;
  endtask

  task automatic release_reg();
    @(posedge clk_reg);
    #0.01;
    rst_reg_n = 1'b1;
  endtask

  // Release every reset from the start state, each on its own clock. Separate
  // processes stand in for a fork here, because the coverage build splits the long
  // run selection into parts and a fork's join then lands outside its own part.
  event first_release;

  initial begin
    @(first_release);
    release_ring();
  end

  initial begin
    @(first_release);
    release_phy_tx();
  end

  initial begin
    @(first_release);
    release_phy_rx();
  end

  initial begin
    @(first_release);
    release_reg();
  end

  task automatic assert_ring_reset();
    rst_ring_n = 1'b0;
    lls_scoreboard::ring_reset();
  endtask

  task automatic pulse_phy_tx_reset(real length_ns);
    @(posedge clk_phy_tx);
    #0.01;
    rst_phy_tx_n = 1'b0;
    wait_ns(length_ns);
    release_phy_tx();
  endtask

  task automatic check_errors_register(int crc, int protocol, int overflow, int replays_min, string where);
    logic [31:0] errors;
    reg_read(ADDRESS_STATUS_ERRORS, errors);
    progress($sformatf("%s: STATUS_ERRORS crc %0d protocol %0d overflow %0d replays %0d", where,
                       errors[7:0], errors[15:8], errors[23:16], errors[31:24]));
    if (crc >= 0 && int'(errors[7:0]) != (crc > 255 ? 255 : crc))
      fail($sformatf("%s: STATUS_ERRORS counts %0d CRC errors, expected %0d", where, errors[7:0], crc));
    if (protocol >= 0 && int'(errors[15:8]) != protocol)
      fail($sformatf("%s: STATUS_ERRORS counts %0d protocol errors, expected %0d", where, errors[15:8], protocol));
    if (overflow >= 0 && int'(errors[23:16]) != overflow)
      fail($sformatf("%s: STATUS_ERRORS counts %0d receive FIFO overflows, expected %0d", where, errors[23:16],
                     overflow));
    if (int'(errors[31:24]) < replays_min)
      fail($sformatf("%s: STATUS_ERRORS counts %0d replays, expected at least %0d", where, errors[31:24],
                     replays_min));
  endtask

  task automatic expect_replays(int low, int high, string where);
    logic [31:0] errors;
    reg_read(ADDRESS_STATUS_ERRORS, errors);
    progress($sformatf("%s: STATUS_ERRORS counts %0d replays", where, errors[31:24]));
    if (int'(errors[31:24]) < low || int'(errors[31:24]) > high)
      fail($sformatf("%s: STATUS_ERRORS counts %0d replays, expected %0d to %0d", where, errors[31:24], low, high));
  endtask

  // Sustained workload and throughput
  task automatic measure(real window_ns, output int tx_permille, output int rx_permille);
    tx_cycles = 0;
    tx_full = 0;
    tx_idle = 0;
    tx_control = 0;
    rx_cycles = 0;
    rx_full = 0;
    clear_stalls();
    measuring = 1'b1;
    wait_ns(window_ns);
    measuring = 1'b0;
    tx_permille = int'((1000 * tx_full) / (tx_cycles > 0 ? tx_cycles : 1));
    rx_permille = int'((1000 * rx_full) / (rx_cycles > 0 ? rx_cycles : 1));
  endtask

  task automatic test_workload();
    int lines = 75;
    real window_ns = 3000.0;
    int tx_permille;
    int rx_permille;
    void'($value$plusargs("lines=%d", lines));
    void'($value$plusargs("window_ns=%f", window_ns));
    progress($sformatf("workload: %0d%% line messages on %0d VCs in both directions", lines, NUM_VC));
    ring_update_enable = 1'b1;
    ring_update_permille = 100;
    remote_update_permille[0] = 300;
    traffic(1'b1, lines);
    wait_ns(1500);

    progress($sformatf("workload: measuring over %0.0f ns", window_ns));
    measure(window_ns, tx_permille, rx_permille);
    progress($sformatf("workload: %0d of %0d transmit and %0d of %0d receive PHY cycles carried full flits",
                       tx_full, tx_cycles, rx_full, rx_cycles));
    figure("tx_flit_permille", tx_permille);
    figure("rx_flit_permille", rx_permille);
    progress($sformatf("workload: %0d pool updates sent, %0d returns", ring_updates_sent, ring_returns));

    // Stalls seen at the ports in the window
    stall("ring_cycles", stall_ring_cycles);
    stall("eject_no_credit", stall_eject_no_credit);
    stall("tx_idle", tx_idle);
    stall("tx_control", tx_control);
    stall("tx_part_filled", stall_block_part_filled);
    stall("tx_start_limit", stall_block_start_limit);
    stall("rx_no_link_credit", remote_short_credit[0]);
    stall("rx_start_limit", remote_short_tokens[0]);
    stall("inject_held", stall_inject_held);

    // Send only lines for a while, so most received flits both end a message and start one
    progress("workload: 2000 ns of line messages only");
    traffic(1'b1, 100);
    wait_ns(2000);

    // Lines start only in slots 1 and 3, so the remote repeats three flits that end 1, 2 and
    // 1 messages. The unpacker takes them in 4 ring cycles, against 4.23 for three PHY cycles.
    progress("workload: the remote starts lines only in slots 1 and 3");
    traffic(1'b1, lines);
    remote_line_slots[0] = 4'b1010;
    wait_ns(300);
    measure(1500.0, tx_permille, rx_permille);
    remote_line_slots[0] = 0;
    progress($sformatf("workload: %0d of %0d receive PHY cycles carried full flits with lines in slots 1 and 3 (%0d permille)",
                       rx_full, rx_cycles, rx_permille));
    if (rx_permille < 995)
      fail($sformatf("workload: with lines only in slots 1 and 3 the receive side carried %0d permille of full flits, below 995",
                     rx_permille));
    drain(5000);

    // Check that a clean channel needed no replay and lost nothing
    check_errors_register(0, 0, 0, 0, "workload");
    expect_replays(0, 0, "workload");
    if (remote_naks_sent[0] + remote_naks_received[0] + remote_timeouts[0] + remote_replayed_flits[0] != 0)
      fail($sformatf("workload: %0d and %0d NAKs, %0d remote timeouts and %0d replayed flits on a clean channel",
                     remote_naks_sent[0], remote_naks_received[0], remote_timeouts[0], remote_replayed_flits[0]));
  endtask

  // Corrupted and lost flits, NAK and timeout, both ways
  task automatic test_retries();
    progress("retries: replay timeout 200 ring cycles, remote timeout 300 cycles");
    reg_write_value(ADDRESS_STATUS_ERRORS, 0);
    reg_write_value(ADDRESS_REPLAY_TIMEOUT, 200);
    remote_timeout[0] = 300;
    ring_update_enable = 1'b1;
    remote_update_permille[0] = 200;
    traffic(1'b1, 75);
    wait_ns(500);

    progress("retries: random corruption and loss of sequenced and control flits both ways");
    for (int side = 0; side < 2; side++) begin
      channel[side].corrupt_permille = 15;
      channel[side].drop_sequenced_permille = 8;
      channel[side].drop_control_permille = 20;
    end
    wait_ns(3000);
    faults_off();
    wait_ns(500);

    progress("retries: the block's NAK is lost, the remote times out");
    channel[0].corrupt_next = 1;
    channel[1].drop_next_nak = 1;
    wait_ns(1200);

    progress("retries: the remote's NAK is lost, the block times out");
    channel[1].corrupt_next = 1;
    channel[0].drop_next_nak = 1;
    wait_ns(1200);

    progress("retries: no flit reaches the remote for 600 ns");
    channel[1].blackout = 1'b1;
    wait_ns(600);
    channel[1].blackout = 1'b0;
    wait_ns(1000);

    progress("retries: no flit reaches the block for 600 ns");
    channel[0].blackout = 1'b1;
    wait_ns(600);
    channel[0].blackout = 1'b0;
    wait_ns(1000);

    progress("retries: the last flit before an idle gap is lost, seen at the next control flit");
    traffic(1'b0, 75);
    ring_update_enable = 1'b0;
    remote_update_permille[0] = 0;
    wait_quiet(3000, "retries before the idle gap");
    channel[0].drop_next = 1;
    channel[1].drop_next = 1;
    ring_eject_budget = 1;
    remote_budget[0] = 1;
    traffic(1'b1, 75);
    wait_quiet(2000, "retries idle-gap loss");
    ring_eject_budget = -1;
    remote_budget[0] = -1;

    progress($sformatf("retries: %0d and %0d flits corrupted, %0d and %0d dropped, %0d and %0d NAKs dropped (to and from the block)",
                       channel[0].corrupted, channel[1].corrupted, channel[0].dropped, channel[1].dropped,
                       channel[0].naks_dropped, channel[1].naks_dropped));
    progress($sformatf("retries: remote sent %0d NAKs, received %0d, timed out %0d times, replayed %0d flits",
                       remote_naks_sent[0], remote_naks_received[0], remote_timeouts[0], remote_replayed_flits[0]));
    progress("retries: a lost flit with REPLAY_TIMEOUT 65535 is recovered by the NAK alone");
    traffic(1'b0, 75);
    wait_quiet(3000, "retries before the NAK-only loss");
    reg_write_value(ADDRESS_REPLAY_TIMEOUT, 32'hFFFF);
    channel[1].drop_next = 1;
    ring_eject_budget = 4;
    ring_eject_enable = 1'b1;
    wait_quiet(1500, "retries NAK-only loss");
    ring_eject_budget = -1;
    reg_write_value(ADDRESS_REPLAY_TIMEOUT, 200);

    if (remote_timeouts[0] == 0) fail("retries: the remote never timed out");
    if (remote_naks_received[0] == 0) fail("retries: the block never sent a NAK");
    drain(5000);
    check_errors_register(channel[0].corrupted, 0, 0, 1, "retries");
  endtask

  // Random reset moments
  function automatic real domain_period(int domain);
    case (domain)
      0: return ring_period;
      1: return phy_tx_period;
      2: return phy_rx_period;
      default: return reg_period;
    endcase
  endfunction

  function automatic bit near_edge(int domain);
    real half = domain_period(domain) / 2.0;
    return next_edge[domain] - $realtime < 0.02 || $realtime - (next_edge[domain] - half) < 0.02;
  endfunction

  // Move to a random point of the domain's clock cycle, 20 ps or more from either edge
  task automatic random_phase(int domain);
    real half = domain_period(domain) / 2.0;
    case (domain)
      0: @(posedge clk_ring);
      1: @(posedge clk_phy_tx);
      2: @(posedge clk_phy_rx);
      default: @(posedge clk_reg);
    endcase
    #(0.02 + 0.001 * random_below(int'((half - 0.04) * 1000.0)) + (chance(500) ? half : 0.0));
  endtask

  // Hold a reset for its minimum length, then release it clear of its clock's edges
  task automatic hold_reset(int domain, real length_ns);
    wait_ns(length_ns);
    while (near_edge(domain)) #0.005;
  endtask

  task automatic random_traffic();
    traffic(1'b1, 50 + random_below(51));
    ring_update_enable = 1'b1;
    ring_update_permille = chance(500) ? 1000 : 100;
    remote_update_permille[0] = 100 + random_below(300);
    wait_ns(300 + random_below(1200));
  endtask

  task automatic expect_progress(int delivered, string what);
    wait_ns(1000);
    if (lls_scoreboard::delivered_to_remote + lls_scoreboard::delivered_to_ring < delivered + 100)
      fail($sformatf("resets: traffic did not resume after %s", what));
  endtask

  task automatic ring_reset_alone();
    int session = remote_sessions[0];
    int delivered;
    real release_time;
    logic [31:0] data;
    bit done;
    random_phase(0);
    progress("resets: rst_ring_n alone for 100 ns, a register read waits in it");
    assert_ring_reset();
    release_time = $realtime + 100.0;
    fork
      begin
        wait_ns(30);
        reg_access(1'b0, ADDRESS_ID, '0, data, done);
        if (!done || data !== BLOCK_ID)
          fail($sformatf("resets: ID read during rst_ring_n gave %08h (done %0d)", data, done));
        else if (reg_ack_time < release_time)
          fail("resets: register read acknowledged while the ring domain was in reset");
      end
      begin
        hold_reset(0, 100);
        rst_ring_n = 1'b1;
        release_time = $realtime;
      end
    join
    wait_session(session + 1, 3000);
    delivered = lls_scoreboard::delivered_to_remote + lls_scoreboard::delivered_to_ring;
    expect_progress(delivered, "rst_ring_n");
  endtask

  task automatic phy_tx_reset_alone();
    int delivered = lls_scoreboard::delivered_to_remote + lls_scoreboard::delivered_to_ring;
    random_phase(1);
    progress("resets: rst_phy_tx_n alone for 20 ns");
    rst_phy_tx_n = 1'b0;
    hold_reset(1, 20);
    rst_phy_tx_n = 1'b1;
    expect_progress(delivered, "rst_phy_tx_n");
  endtask

  task automatic phy_rx_reset_alone();
    int delivered = lls_scoreboard::delivered_to_remote + lls_scoreboard::delivered_to_ring;
    random_phase(2);
    progress("resets: rst_phy_rx_n alone for 20 ns");
    rst_phy_rx_n = 1'b0;
    hold_reset(2, 20);
    rst_phy_rx_n = 1'b1;
    expect_progress(delivered, "rst_phy_rx_n");
  endtask

  task automatic reg_reset_alone();
    logic [31:0] data;
    bit done;
    progress("resets: rst_reg_n alone for 60 ns during a register read, a read in the first cycle after");
    fork
      begin
        reg_access(1'b0, ADDRESS_ID, '0, data, done);
        if (done && data !== BLOCK_ID) fail($sformatf("resets: read interrupted by rst_reg_n gave %08h", data));
      end
      begin
        wait_ns(random_below(60));
        random_phase(3);
        rst_reg_n = 1'b0;
        hold_reset(3, 60);
        rst_reg_n = 1'b1;
        reg_access(1'b0, ADDRESS_ID, '0, data, done);
        if (!done || data !== BLOCK_ID)
          fail($sformatf("resets: ID read in the first cycle after rst_reg_n gave %08h (done %0d)", data, done));
      end
    join
  endtask

  // Each reset at its own minimum length, all asserted at one moment
  task automatic all_resets_together();
    int session = remote_sessions[0];
    int delivered;
    logic [31:0] data;
    bit done;
    random_phase(0);
    progress("resets: all resets together, each for its minimum length");
    rst_phy_tx_n = 1'b0;
    rst_phy_rx_n = 1'b0;
    rst_reg_n = 1'b0;
    assert_ring_reset();
    fork
      begin
        hold_reset(1, 20);
        rst_phy_tx_n = 1'b1;
      end
      begin
        hold_reset(2, 20);
        rst_phy_rx_n = 1'b1;
      end
      begin
        hold_reset(3, 60);
        rst_reg_n = 1'b1;
        reg_access(1'b0, ADDRESS_ID, '0, data, done);
        if (!done || data !== BLOCK_ID) fail($sformatf("resets: ID read after all resets gave %08h", data));
      end
      begin
        hold_reset(0, 100);
        rst_ring_n = 1'b1;
      end
    join
    wait_session(session + 1, 3000);
    delivered = lls_scoreboard::delivered_to_remote + lls_scoreboard::delivered_to_ring;
    expect_progress(delivered, "all resets");
  endtask

  // Each reset alone and all together, from random traffic at random moments
  task automatic reset_rounds(int rounds);
    int order [5];
    for (int round = 0; round < rounds; round++) begin
      progress($sformatf("resets: round %0d of %0d in random order", round + 1, rounds));
      foreach (order[i]) order[i] = i;
      for (int i = 4; i > 0; i--) begin
        int j = random_below(i + 1);
        int swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      foreach (order[i]) begin
        random_traffic();
        case (order[i])
          0: ring_reset_alone();
          1: phy_tx_reset_alone();
          2: phy_rx_reset_alone();
          3: reg_reset_alone();
          default: all_resets_together();
        endcase
      end
    end
  endtask

  // A transfer in the first cycle after each PHY reset
  task automatic reset_first_cycles();
    int naks;
    progress("resets: rst_phy_tx_n for 20 ns, an eject in the first ring cycle after");
    at_ring_edge();
    ring_eject_enable = 1'b0;
    ring_cycles(10);
    random_phase(1);
    rst_phy_tx_n = 1'b0;
    hold_reset(1, 20);
    @(posedge clk_ring);
    #0.02;
    rst_phy_tx_n = 1'b1;
    ring_eject_enable = 1'b1;
    wait_ns(1500);

    progress("resets: rst_phy_rx_n for 20 ns after a quiet channel, a flit in the eighth PHY cycle after");
    remote_silent[0] = 1'b1;
    traffic(1'b0, 75);
    ring_update_enable = 1'b0;
    remote_update_permille[0] = 0;
    wait_ns(100);
    remote_budget[0] = 1;
    remote_generate[0] = 1'b1;
    naks = remote_naks_received[0];
    random_phase(2);
    rst_phy_rx_n = 1'b0;
    hold_reset(2, 20);
    rst_phy_rx_n = 1'b1;
    remote_wake_after_reset[0] = 1'b1;
    wait_ns(400);
    if (remote_wake_after_reset[0] || remote_bypass_next[0])
      fail("resets: the remote sent no sequenced flit in the eighth cycle after rst_phy_rx_n");
    if (remote_naks_received[0] != naks)
      fail("resets: the block asked for a replay of the flit sent in the eighth cycle after rst_phy_rx_n");
    remote_generate[0] = 1'b0;
    remote_budget[0] = -1;
    wait_quiet(2000, "flit in the eighth cycle after rst_phy_rx_n");
  endtask

  // Each start reseeds the random numbers, so the rounds after it begin from a
  // traffic state and reset moments of their own, as separate runs with those seeds would.
  task automatic test_resets();
    int rounds = 2;
    int starts = 3;
    int seed = 1;
    void'($value$plusargs("reset_rounds=%d", rounds));
    void'($value$plusargs("reset_starts=%d", starts));
    void'($value$plusargs("seed=%d", seed));
    for (int start = 0; start < starts; start++) begin
      progress($sformatf("resets: random start %0d of %0d, seed %0d", start + 1, starts, seed + start));
      seed_random(longint'(seed + start));
      reset_rounds(rounds);
      reset_first_cycles();
    end
    progress($sformatf("resets: the remote PHY held back %0d flits in its resets", remote_lost_in_reset[0]));
    drain(5000);
  endtask

  // Reset edges at each cycle of a transfer between clocks
  task automatic test_reset_sweep();
    int sweep_tx = 24;
    int sweep_rx = 16;
    int sweep_reg = 12;
    int sweep_ring = 6;
    int count;
    int session;
    logic [31:0] data;
    logic [31:0] limit_before;
    bit done;
    void'($value$plusargs("sweep_tx=%d", sweep_tx));
    void'($value$plusargs("sweep_rx=%d", sweep_rx));

    progress($sformatf("reset sweep: rst_phy_tx_n at %0d ring-cycle offsets after an eject", sweep_tx));
    ring_eject_line_percent = 100;
    for (int offset = 0; offset < sweep_tx; offset++) begin
      at_ring_edge();
      ring_eject_vc_mask = 1 << (offset % NUM_VC);
      ring_eject_budget = 1;
      ring_eject_enable = 1'b1;
      ring_cycles(offset + 1);
      #0.01;
      rst_phy_tx_n = 1'b0;
      wait_ns(20);
      release_phy_tx();
      wait_quiet(2000, $sformatf("rst_phy_tx_n %0d cycles after an eject", offset));
    end
    ring_eject_enable = 1'b0;
    ring_eject_budget = -1;
    ring_eject_vc_mask = (1 << NUM_VC) - 1;

    progress($sformatf("reset sweep: rst_phy_rx_n at %0d ring-cycle offsets after a flit reaches the block", sweep_rx));
    for (int offset = 0; offset < sweep_rx; offset++) begin
      count = remote_sequenced_driven[0];
      remote_vc_mask[0] = 1 << (offset % NUM_VC);
      remote_line_percent[0] = 100;
      remote_budget[0] = 1;
      remote_generate[0] = 1'b1;
      while (remote_sequenced_driven[0] == count) @(posedge clk_ring);
      ring_cycles(offset);
      #0.01;
      rst_phy_rx_n = 1'b0;
      wait_ns(20);
      release_phy_rx();
      wait_quiet(2000, $sformatf("rst_phy_rx_n %0d cycles after a flit", offset));
    end
    remote_generate[0] = 1'b0;
    remote_budget[0] = -1;
    remote_vc_mask[0] = (1 << NUM_VC) - 1;

    progress($sformatf("reset sweep: rst_reg_n at %0d register-clock offsets in an access", sweep_reg));
    for (int offset = 0; offset < sweep_reg; offset++) begin
      logic [31:0] written = (offset % 4 == 1) ? 32'd5 : 32'd8;
      reg_read(ADDRESS_TX_FIFO_LIMIT, limit_before);
      fork
        begin
          if (offset % 2 == 0) begin
            reg_access(1'b0, ADDRESS_ID, '0, data, done);
            if (done && data !== BLOCK_ID) fail($sformatf("reset sweep: ID read gave %08h", data));
          end else begin
            reg_access(1'b1, ADDRESS_TX_FIFO_LIMIT, written, data, done);
          end
        end
        begin
          repeat (offset + 1) @(posedge clk_reg);
          #0.01;
          rst_reg_n = 1'b0;
          wait_ns(60);
          release_reg();
        end
      join
      reg_access(1'b0, ADDRESS_ID, '0, data, done);
      if (!done || data !== BLOCK_ID)
        fail($sformatf("reset sweep: ID read in the first cycle after rst_reg_n gave %08h", data));
      if (offset % 2 == 1) begin
        reg_read(ADDRESS_TX_FIFO_LIMIT, data);
        if (data[3:0] != limit_before[3:0] && data[3:0] != written[3:0])
          fail($sformatf("reset sweep: TX_FIFO_LIMIT is %0d after an interrupted write of %0d over %0d",
                         data[3:0], written, limit_before[3:0]));
      end
    end
    reg_write_value(ADDRESS_TX_FIFO_LIMIT, 8);

    progress($sformatf("reset sweep: rst_ring_n at %0d offsets after a flit reaches the block", sweep_ring));
    for (int offset = 0; offset < sweep_ring; offset++) begin
      count = remote_sequenced_driven[0];
      session = remote_sessions[0];
      remote_budget[0] = 1;
      remote_generate[0] = 1'b1;
      while (remote_sequenced_driven[0] == count) @(posedge clk_ring);
      ring_cycles(2 * offset);
      #0.01;
      assert_ring_reset();
      wait_ns(100);
      release_ring();
      wait_session(session + 1, 3000);
      wait_quiet(2000, $sformatf("rst_ring_n %0d cycles after a flit", 2 * offset));
    end
    remote_generate[0] = 1'b0;
    remote_budget[0] = -1;
    drain(3000);
  endtask

  // Every register
  task automatic test_registers();
    logic [31:0] data;
    int share = 128 / NUM_VC;
    int session;
    int earlier [8];

    progress("registers: reset values");
    reg_expect(ADDRESS_ID, '1, BLOCK_ID, "ID");
    reg_expect(ADDRESS_CONFIG, 32'hF, NUM_VC, "CONFIG");
    reg_expect(ADDRESS_CONTROL, 32'h1, 32'h1, "CONTROL");
    reg_expect(ADDRESS_TX_FIFO_LIMIT, 32'hF, 32'h8, "TX_FIFO_LIMIT");
    reg_expect(ADDRESS_REPLAY_TIMEOUT, 32'hFFFF, 32'h400, "REPLAY_TIMEOUT");
    reg_expect(ADDRESS_STATUS, 32'h7, 32'h5, "STATUS");
    reg_expect(ADDRESS_STATUS_ERRORS, '1, '0, "STATUS_ERRORS");
    for (int vc = 0; vc < NUM_VC; vc++)
      reg_expect(ADDRESS_RX_REGION_SIZE + 16'(4 * vc), 32'hFF, share, $sformatf("RX_REGION_SIZE %0d", vc));

    progress("registers: addresses without a register, and address bits 1:0");
    reg_expect(16'h001C, '1, '0, "unmapped 001C");
    for (int vc = NUM_VC; vc < 8; vc++)
      reg_expect(ADDRESS_RX_REGION_SIZE + 16'(4 * vc), '1, '0, "RX_REGION_SIZE beyond NUM_VC");
    reg_expect(16'h0040, '1, '0, "unmapped 0040");
    reg_expect(16'h0100, '1, '0, "unmapped 0100");
    reg_expect(16'h8000, '1, '0, "unmapped 8000");
    reg_expect(16'hFFFC, '1, '0, "unmapped FFFC");
    reg_expect(16'h0003, '1, BLOCK_ID, "ID at 0003");
    reg_expect(16'h000E, 32'hF, 32'h8, "TX_FIFO_LIMIT at 000E");

    progress("registers: writes to read-only and unmapped addresses are ignored");
    reg_write_value(ADDRESS_ID, 32'h0);
    reg_write_value(ADDRESS_CONFIG, 32'hF);
    reg_write_value(ADDRESS_STATUS, 32'hFFFF_FFFF);
    reg_write_value(16'h001C, 32'hFFFF_FFFF);
    reg_write_value(16'h0040, 32'hFFFF_FFFF);
    reg_write_value(16'hFFFC, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_ID, '1, BLOCK_ID, "ID after a write");
    reg_expect(ADDRESS_CONFIG, 32'hF, NUM_VC, "CONFIG after a write");
    reg_expect(ADDRESS_STATUS, 32'h7, 32'h5, "STATUS after a write");
    reg_expect(16'h001C, '1, '0, "001C after a write");
    reg_expect(16'h0040, '1, '0, "0040 after a write");
    reg_expect(16'hFFFC, '1, '0, "FFFC after a write");

    progress("registers: TX_FIFO_LIMIT from 1 to 8, and 0 and 9 to 15 ignored");
    for (int limit = 1; limit <= 8; limit++) begin
      reg_write_value(ADDRESS_TX_FIFO_LIMIT, limit);
      reg_expect(ADDRESS_TX_FIFO_LIMIT, 32'hF, limit, "TX_FIFO_LIMIT");
    end
    reg_write_value(ADDRESS_TX_FIFO_LIMIT, 0);
    reg_expect(ADDRESS_TX_FIFO_LIMIT, 32'hF, 8, "TX_FIFO_LIMIT after writing 0");
    reg_write_value(ADDRESS_TX_FIFO_LIMIT, 9);
    reg_expect(ADDRESS_TX_FIFO_LIMIT, 32'hF, 8, "TX_FIFO_LIMIT after writing 9");
    reg_write_value(ADDRESS_TX_FIFO_LIMIT, 15);
    reg_expect(ADDRESS_TX_FIFO_LIMIT, 32'hF, 8, "TX_FIFO_LIMIT after writing 15");

    progress("registers: traffic with TX_FIFO_LIMIT 1");
    reg_write_value(ADDRESS_TX_FIFO_LIMIT, 1);
    traffic(1'b1, 75);
    wait_ns(800);
    traffic(1'b0, 75);
    wait_quiet(3000, "TX_FIFO_LIMIT 1");
    reg_write_value(ADDRESS_TX_FIFO_LIMIT, 8);

    progress("registers: REPLAY_TIMEOUT 1 and 65535, and 0 ignored");
    reg_write_value(ADDRESS_REPLAY_TIMEOUT, 1);
    reg_expect(ADDRESS_REPLAY_TIMEOUT, 32'hFFFF, 1, "REPLAY_TIMEOUT");
    reg_write_value(ADDRESS_REPLAY_TIMEOUT, 32'hFFFF);
    reg_expect(ADDRESS_REPLAY_TIMEOUT, 32'hFFFF, 32'hFFFF, "REPLAY_TIMEOUT");
    reg_write_value(ADDRESS_REPLAY_TIMEOUT, 0);
    reg_expect(ADDRESS_REPLAY_TIMEOUT, 32'hFFFF, 32'hFFFF, "REPLAY_TIMEOUT after writing 0");
    reg_write_value(ADDRESS_REPLAY_TIMEOUT, 32'h400);

    progress("registers: REPLAY_TIMEOUT 412C holds back a replay through 1500 ns without acknowledgments");
    reg_write_value(ADDRESS_STATUS_ERRORS, 0);
    reg_write_value(ADDRESS_REPLAY_TIMEOUT, 32'h412C);
    traffic(1'b1, 75);
    wait_ns(300);
    remote_silent[0] = 1'b1;
    wait_ns(1500);
    remote_silent[0] = 1'b0;
    traffic(1'b0, 75);
    wait_quiet(3000, "REPLAY_TIMEOUT 412C");
    expect_replays(0, 0, "REPLAY_TIMEOUT 412C");

    progress("registers: REPLAY_TIMEOUT 300 replays within 1000 ns without acknowledgments");
    reg_write_value(ADDRESS_REPLAY_TIMEOUT, 300);
    traffic(1'b1, 75);
    wait_ns(300);
    remote_silent[0] = 1'b1;
    wait_ns(1000);
    remote_silent[0] = 1'b0;
    traffic(1'b0, 75);
    wait_quiet(3000, "REPLAY_TIMEOUT 300");
    expect_replays(1, 5, "REPLAY_TIMEOUT 300");
    reg_write_value(ADDRESS_REPLAY_TIMEOUT, 32'h400);
    reg_write_value(ADDRESS_STATUS_ERRORS, 0);

    progress("registers: STATUS shows waiting messages while every VC's inject credits are held");
    earlier = ring_injects;
    ring_inject_hold_mask = (1 << NUM_VC) - 1;
    remote_budget[0] = NUM_VC * (ring_inject_initial + 3);
    remote_generate[0] = 1'b1;
    wait_ns(600);
    reg_expect(ADDRESS_STATUS, 32'h7, 32'h1, "STATUS with messages in the receive buffer");
    for (int vc = 0; vc < NUM_VC; vc++)
      if (ring_injects[vc] - earlier[vc] != ring_inject_initial)
        fail($sformatf("registers: vc %0d injected %0d messages on the %0d inject credits given after rst_ring_n",
                       vc, ring_injects[vc] - earlier[vc], ring_inject_initial));
    ring_inject_hold_mask = 0;
    wait_quiet(2000, "held inject credits");
    remote_generate[0] = 1'b0;
    remote_budget[0] = -1;
    wait_ns(100);
    reg_expect(ADDRESS_STATUS, 32'h7, 32'h5, "STATUS after the drain");

    progress("registers: RX_REGION_SIZE ignored while the link is enabled");
    reg_write_value(ADDRESS_RX_REGION_SIZE, share - 1);
    reg_expect(ADDRESS_RX_REGION_SIZE, 32'hFF, share, "RX_REGION_SIZE 0 written with the link enabled");

    progress("registers: CONTROL.link_enable 0 holds the link in initialization and sends no flit");
    session = remote_sessions[0];
    reg_write_value(ADDRESS_CONTROL, 0);
    reg_expect(ADDRESS_CONTROL, 32'h1, 32'h0, "CONTROL");
    wait_ns(100);
    expect_no_flits = 1'b1;
    reg_expect(ADDRESS_STATUS, 32'h7, 32'h4, "STATUS with the link disabled");

    progress("registers: RX_REGION_SIZE with the link disabled");
    reg_write_value(ADDRESS_RX_REGION_SIZE, 0);
    reg_expect(ADDRESS_RX_REGION_SIZE, 32'hFF, share, "RX_REGION_SIZE 0 after writing 0");
    reg_write_value(ADDRESS_RX_REGION_SIZE, share + (128 - share * NUM_VC) + 1);
    reg_expect(ADDRESS_RX_REGION_SIZE, 32'hFF, share, "RX_REGION_SIZE 0 after a write over 128 in total");
    reg_write_value(ADDRESS_RX_REGION_SIZE + 4, share - 4);
    reg_expect(ADDRESS_RX_REGION_SIZE + 4, 32'hFF, share - 4, "RX_REGION_SIZE 1");
    reg_write_value(ADDRESS_RX_REGION_SIZE, share + 4 + (128 - share * NUM_VC));
    reg_expect(ADDRESS_RX_REGION_SIZE, 32'hFF, share + 4 + (128 - share * NUM_VC), "RX_REGION_SIZE 0");
    block_region[0] = share + 4 + (128 - share * NUM_VC);
    block_region[1] = share - 4;
    expect_no_flits = 1'b0;
    reg_write_value(ADDRESS_CONTROL, 1);
    wait_session(session + 1, 3000);
    reg_expect(ADDRESS_STATUS, 32'h7, 32'h5, "STATUS with the link enabled again");

    progress("registers: traffic with the new region sizes");
    traffic(1'b1, 75);
    wait_ns(1000);
    traffic(1'b0, 75);
    wait_quiet(3000, "new region sizes");

    progress("registers: STATUS_ERRORS counts and write-clear");
    reg_write_value(ADDRESS_STATUS_ERRORS, 32'h1);
    reg_expect(ADDRESS_STATUS_ERRORS, '1, '0, "STATUS_ERRORS after a clear");
    ring_invalid_ejects = 2;
    wait_ns(100);
    traffic(1'b1, 75);
    for (int i = 0; i < 3; i++) begin
      channel[0].corrupt_next = 1;
      wait_ns(300);
    end
    channel[0].bad_slot_next = 1;
    wait_ns(300);
    remote_same_bank_next[0] = 1;
    remote_directed_updates[0].push_back('{agent: 9'd17, vc: 3'd2, count: 8'd4});
    wait_ns(300);
    channel[1].corrupt_next = 1;
    wait_ns(300);
    traffic(1'b0, 75);
    wait_quiet(3000, "error counts");
    check_errors_register(3, 4, 0, 1, "registers");
    reg_write_value(ADDRESS_STATUS_ERRORS, 32'h1234_5678);
    reg_expect(ADDRESS_STATUS_ERRORS, '1, '0, "STATUS_ERRORS after a clear");

    // Start four header messages in every flit, beyond the start rate the receive FIFO is sized for
    progress("registers: the remote ignores the message start rate until the receive FIFO overflows");
    remote_ignore_tokens[0] = 1'b1;
    remote_line_percent[0] = 0;
    remote_generate[0] = 1'b1;
    wait_ns(2000);
    remote_ignore_tokens[0] = 1'b0;
    remote_generate[0] = 1'b0;
    remote_line_percent[0] = 75;
    wait_quiet(5000, "receive FIFO overflow");
    reg_read(ADDRESS_STATUS_ERRORS, data);
    progress($sformatf("registers: STATUS_ERRORS crc %0d protocol %0d overflow %0d replays %0d after the burst",
                       data[7:0], data[15:8], data[23:16], data[31:24]));
    if (data[23:16] == 0 || data[7:0] != 0 || data[15:8] != 0)
      fail($sformatf("registers: STATUS_ERRORS is %08h after a burst beyond the start rate, expected only overflows",
                     data));
    drain(3000);
  endtask

  // Credit pools: the update and return race, saturation, one bank
  task automatic test_pools();
    int sweep = 40;
    int first_offset = -12;
    int agent;
    int count;
    int returns;
    real arrival;
    real phase_ns = 3000.0;
    void'($value$plusargs("sweep_pool=%d", sweep));

    // A lone update's return reads the word as the update writes it, so it must
    // see the update through the bypass and carry the new count.
    progress("pools: lone updates to idle agents return at once, using up the block's return credits");
    ring_crd_hold = 1'b1;
    for (int i = 0; i < ring_crd_initial; i++) begin
      logic [63:0] expected = 64'(i + 1) << (8 * i);
      returns = ring_returns;
      remote_directed_updates[0].push_back('{agent: 9'(400 + i), vc: 3'(i), count: 8'(i + 1)});
      for (int wait_step = 0; wait_step < 40 && ring_returns == returns; wait_step++) wait_ns(5);
      if (ring_returns == returns)
        fail($sformatf("pools: no return for a lone update of agent %0d with a return credit held", 400 + i));
      else if (lls_scoreboard::last_return[400 + i] !== expected)
        fail($sformatf("pools: lone update of %0d on vc %0d to agent %0d returned %016h", i + 1, i, 400 + i,
                       lls_scoreboard::last_return[400 + i]));
    end
    for (int i = 0; i < 400 && ring_crd_outstanding != 0; i++) wait_ns(5);
    if (ring_crd_outstanding != 0)
      fail($sformatf("pools: the block made %0d returns for %0d pending agents, although the ring gave it %0d return credits after rst_ring_n",
                     ring_returns, ring_crd_initial, ring_crd_initial));

    // Agent B of the same bank is pending first, so the credit starts a return of B and then
    // the read of agent A, which races the second update of A at each offset.
    progress($sformatf("pools: an update and a return to one agent at %0d ring-cycle offsets", sweep));
    for (int step = 0; step < sweep; step++) begin
      int offset = first_offset + step;
      int other;
      agent = 4 * (step + 1) + (step % 4);
      other = agent + 256;
      remote_directed_updates[0].push_back('{agent: 9'(other), vc: 3'(7 - step % 8), count: 8'd1});
      wait_ns(40);
      remote_directed_updates[0].push_back('{agent: 9'(agent), vc: 3'(step % 8), count: 8'(1 + step % 7)});
      wait_ns(60);
      count = remote_update_flits_queued[0];
      remote_directed_updates[0].push_back('{agent: 9'(agent), vc: 3'((step / 8) % 2 ? step % 8 : (step + 3) % 8),
                                             count: 8'(2 + step % 5)});
      while (remote_update_flits_queued[0] == count) @(posedge clk_ring);

      // Give the credit at a set offset from the flit's arrival on the pins
      arrival = $realtime + 20 * phy_rx_period;
      while ($realtime < arrival + offset * ring_period) @(posedge clk_ring);
      #0.01;
      ring_crd_give = 1;
      wait_ns(60);
      for (int i = 0; i < 4 && lls_scoreboard::pool_pending(agent) + lls_scoreboard::pool_pending(other) > 0; i++) begin
        ring_crd_give = 1;
        wait_ns(60);
      end
      if (lls_scoreboard::pool_pending(agent) + lls_scoreboard::pool_pending(other) != 0)
        fail($sformatf("pools: agents %0d and %0d still have %0d and %0d updates unreturned", agent, other,
                       lls_scoreboard::pool_pending(agent), lls_scoreboard::pool_pending(other)));
      if (ring_crd_outstanding != 0)
        fail("pools: the block holds a return credit with no credit pending");
    end

    // A return may read its word before the credit comes, so sixteen other agents of the
    // bank are pending first while agent 301 collects both updates.
    progress("pools: two updates of 200 and 100 saturate at 255");
    agent = 301;
    for (int i = 0; i < 16; i++)
      remote_directed_updates[0].push_back('{agent: 9'(agent + 4 + 4 * i), vc: 3'd1, count: 8'd1});
    wait_ns(60);
    remote_directed_updates[0].push_back('{agent: 9'(agent), vc: 3'd3, count: 8'd200});
    wait_ns(40);
    remote_directed_updates[0].push_back('{agent: 9'(agent), vc: 3'd3, count: 8'd100});
    wait_ns(200);
    for (int i = 0; i < 20 && lls_scoreboard::pool_pending(agent) > 0; i++) begin
      ring_crd_give = 1;
      wait_ns(40);
    end
    wait_ns(100);
    if (lls_scoreboard::last_return[agent] !== 64'(255) << 24 || lls_scoreboard::pool_pending(agent) != 0)
      fail($sformatf("pools: agent %0d returned %016h for updates of 200 and 100 on vc 3, expected 255",
                     agent, lls_scoreboard::last_return[agent]));
    for (int i = 0; i < 20 && lls_scoreboard::outstanding() > 0; i++) begin
      ring_crd_give = 1;
      wait_ns(40);
    end

    // Agents pile up in every bank while the credits are held, spread over the
    // groups of eight words, and the bank's round-robin order is checked as they
    // drain. Half of the rounds let part of them out first and then add agents
    // below and above the words that the banks have reached.
    progress("pools: agents pending in every bank over many groups of eight words, returned after the credits are released");
    for (int round = 0; round < 4; round++) begin
      int checked = lls_scoreboard::order_with_waiting;
      int added = 0;
      for (int batch = 0; batch < 1 + round % 2; batch++) begin
        int words [4][$];
        for (int bank = 0; bank < 4; bank++)
          for (int group = 0; group < 16; group++)
            if (chance(600)) words[bank].push_back(8 * group + random_below(8));
        for (int i = 0; i < 16; i++)
          for (int bank = 0; bank < 4; bank++)
            if (i < words[bank].size()) begin
              remote_directed_updates[0].push_back('{agent: 9'(4 * words[bank][i] + bank), vc: 3'(random_below(8)),
                                                     count: 8'(1 + random_below(3))});
              added++;
            end
        wait_ns(300);
        ring_crd_give = (batch == 0 && round % 2 == 1) ? 6 + random_below(10) : 1000;
        wait_ns(100);
      end
      for (int i = 0; i < 40 && lls_scoreboard::outstanding() > 0; i++) wait_ns(20);
      ring_crd_give = 0;
      if (lls_scoreboard::outstanding() != 0)
        fail($sformatf("pools: round %0d left updates unreturned:%s", round, lls_scoreboard::outstanding_text()));
      progress($sformatf("pools: round %0d, %0d agents updated, %0d returns made while another agent of the bank was certainly pending",
                         round, added, lls_scoreboard::order_with_waiting - checked));
      if (lls_scoreboard::order_with_waiting - checked < added / 2)
        fail($sformatf("pools: round %0d gave the return order check only %0d returns with another agent waiting",
                       round, lls_scoreboard::order_with_waiting - checked));
    end

    progress("pools: every update in bank 0 for 3000 ns, returns must still flow");
    ring_crd_hold = 1'b0;
    remote_update_bank_mask[0] = 4'b0001;
    remote_update_permille[0] = 1000;
    remote_update_count_max[0] = 2;
    traffic(1'b1, 75);
    wait_ns(300);
    returns = ring_returns;
    count = remote_update_flits_driven[0];
    wait_ns(phase_ns);
    returns = ring_returns - returns;
    count = remote_update_flits_driven[0] - count;
    progress($sformatf("pools: %0d flits with bank 0 updates and %0d returns in %0.0f ns (%0.3f returns a ring cycle)",
                       count, returns, phase_ns, returns * ring_period / phase_ns));
    progress($sformatf("pools: return order checked on %0d returns, %0d of them with another agent of the bank waiting",
                       lls_scoreboard::order_checked, lls_scoreboard::order_with_waiting));
    if (returns * ring_period / phase_ns < 0.15)
      fail($sformatf("pools: only %0d returns in %0.0f ns with every update in bank 0", returns, phase_ns));
    drain(5000);
  endtask

  // One VC held back in each direction
  task automatic test_vc_hold();
    int earlier [8];
    int least_injected = 1 << 30;
    int least_ejected = 1 << 30;
    traffic(1'b1, 75);
    wait_ns(600);
    for (int held = 0; held < NUM_VC; held++) begin
      progress($sformatf("vc hold: inject credits of vc %0d held for 1000 ns", held));
      ring_inject_hold_mask = 1 << held;
      earlier = ring_injects;
      wait_ns(1000);
      for (int vc = 0; vc < NUM_VC; vc++) begin
        if (vc != held && ring_injects[vc] - earlier[vc] < least_injected)
          least_injected = ring_injects[vc] - earlier[vc];
        if (vc != held && ring_injects[vc] - earlier[vc] < 20)
          fail($sformatf("vc hold: vc %0d injected only %0d messages while vc %0d was held", vc,
                         ring_injects[vc] - earlier[vc], held));
      end
      ring_inject_hold_mask = 0;
      wait_ns(500);
    end

    // Hold each VC's link credits while bit 6 of its limit is set, so the block must
    // compare every bit of the limit to stop at it
    for (int held = 0; held < NUM_VC; held++) begin
      for (int i = 0; i < 400 && !remote.limit_sent[held][6]; i++) wait_ns(5);
      progress($sformatf("vc hold: the remote withholds link credits of vc %0d at limit %0d for 1000 ns", held,
                         remote.limit_sent[held] % 256));
      remote_hold_vc[0] = held;
      wait_ns(300);
      earlier = ring_ejects;
      wait_ns(1000);
      for (int vc = 0; vc < NUM_VC; vc++) begin
        if (vc != held && ring_ejects[vc] - earlier[vc] < least_ejected)
          least_ejected = ring_ejects[vc] - earlier[vc];
        if (vc != held && ring_ejects[vc] - earlier[vc] < 20)
          fail($sformatf("vc hold: vc %0d ejected only %0d messages while the remote held vc %0d", vc,
                         ring_ejects[vc] - earlier[vc], held));
      end
      remote_hold_vc[0] = -1;
      wait_ns(200);
    end
    remote_hold_vc[0] = -1;
    progress($sformatf("vc hold: in every 1000 ns hold each other VC injected at least %0d and ejected at least %0d messages",
                       least_injected, least_ejected));
    wait_ns(500);
    drain(5000);
  endtask

  // Transmit PHY reset before an idle gap
  task automatic test_stale_credit();
    int checked = remote_limits_checked[0];
    traffic(1'b1, 75);
    wait_ns(800);
    for (int pass = 0; pass < 3; pass++) begin
      progress($sformatf("stale credit: rst_phy_tx_n %0d ring cycles after the last eject, then 1500 ns idle",
                         4 * pass));
      at_ring_edge();
      ring_eject_enable = 1'b0;
      ring_cycles(4 * pass);
      pulse_phy_tx_reset(20);
      wait_ns(1500);
      ring_eject_enable = 1'b1;
      wait_ns(600);
    end
    progress($sformatf("stale credit: remote checked %0d credit limits, sent %0d NAKs",
                       remote_limits_checked[0] - checked, remote_naks_sent[0]));
    drain(5000);
  endtask

  // CONTROL.link_enable cleared and set again within a round trip, in mid-traffic
  task automatic test_link_restart();
    int spacings [7] = '{0, 0, 10, 20, 40, 70, 150};
    int session;
    logic [31:0] data;

    // The block's first limit after a re-initialization is its free entries, not the region
    check_first_limit = 1'b0;
    remote_lossless[0] = 1'b1;

    // Updates in unacknowledged flits are not tracked across a re-initialization
    remote_update_permille[0] = 0;
    ring_update_enable = 1'b1;
    reg_write_value(ADDRESS_STATUS_ERRORS, 0);
    traffic(1'b1, 75);
    wait_ns(800);

    foreach (spacings[i]) begin
      session = remote_sessions[0];
      wait_ns(random_below(300));
      progress($sformatf("link restart: link_enable cleared and set %0d ns apart", spacings[i]));
      reg_write_value(ADDRESS_CONTROL, 0);
      quiet_from = $realtime + 30.0;
      quiet_until = 1.0e9;
      wait_ns(spacings[i]);
      fork
        reg_write_value(ADDRESS_CONTROL, 1);
        begin
          @(posedge reg_req);
          quiet_until = $realtime + 142 * ring_period;
        end
      join
      reg_expect(ADDRESS_STATUS, 32'h1, 32'h0, "STATUS within 142 ring cycles of setting link_enable");
      wait_session(session + 1, 3000);
      wait_ns(600 + random_below(600));
      reg_expect(ADDRESS_STATUS, 32'h1, 32'h1, "STATUS after the link restart");
    end
    quiet_until = 0.0;

    progress($sformatf("link restart: %0d sessions, %0d messages to the remote and %0d to the ring lost so far",
                       remote_sessions[0], lls_scoreboard::lost_to_remote, lls_scoreboard::lost_to_ring));
    drain(5000);
    check_errors_register(0, 0, 0, 0, "link restart");
  endtask

  // Header-only flits replayed back to back
  task automatic test_header_replay();
    reg_write_value(ADDRESS_STATUS_ERRORS, 0);
    remote_timeout[0] = 300;
    remote_line_percent[0] = 0;
    remote_generate[0] = 1'b1;
    wait_ns(500);

    progress("header replay: one lost flit, NAK replay of header-only flits");
    channel[0].drop_next = 1;
    wait_ns(1000);

    progress("header replay: one lost flit and the NAK lost, timeout replay");
    channel[0].drop_next = 1;
    channel[1].drop_next_nak = 1;
    wait_ns(1500);

    progress("header replay: a burst after a pause with its first flit lost");
    remote_generate[0] = 1'b0;
    remote_update_permille[0] = 1000;
    wait_ns(150);
    remote_update_permille[0] = 0;
    channel[0].drop_next = 1;
    remote_generate[0] = 1'b1;
    wait_ns(1000);
    progress($sformatf("header replay: remote replayed %0d flits, timed out %0d times",
                       remote_replayed_flits[0], remote_timeouts[0]));
    drain(5000);
    check_errors_register(0, 0, 0, 0, "header replay");
  endtask

  // Run selection
  initial begin
    string test = "workload";
    int seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    set_defaults(NUM_VC);
    lls_scoreboard::clear();
    seed_random(longint'(seed));
    build_crc_table();
    max_errors = 1;
    void'($value$plusargs("max_errors=%d", max_errors));
    lls_scoreboard::trace = $test$plusargs("trace");
    void'($value$plusargs("ring_credit_delay=%d", ring_credit_delay));
    void'($value$plusargs("ring_loop_delay=%d", ring_loop_delay));
    test_name = test;
    progress($sformatf("sombor_lls_tb: test %s, NUM_VC %0d, seed %0d, ring period %0.4f ns", test, NUM_VC, seed,
                       ring_period));

    // All resets from the start state, at the longest minimum length
    wait_ns(1);
    lls_scoreboard::ring_reset();
    wait_ns(119);
    -> first_release;
    wait (rst_ring_n === 1'b1 && rst_phy_tx_n === 1'b1 && rst_phy_rx_n === 1'b1 && rst_reg_n === 1'b1);
    started = 1'b1;
    progress("resets released, waiting for the link");
    wait_session(1, 3000);

    case (test)
      "workload":      test_workload();
      "retries":       test_retries();
      "resets":        test_resets();
      "reset_sweep":   test_reset_sweep();
      "registers":     test_registers();
      "pools":         test_pools();
      "vc_hold":       test_vc_hold();
      "stale_credit":  test_stale_credit();
      "header_replay": test_header_replay();
      "link_restart":  test_link_restart();
      default:         fail($sformatf("unknown test %s", test));
    endcase
    progress($sformatf("%s finished", test));
    finish_bench();
  end

endmodule
