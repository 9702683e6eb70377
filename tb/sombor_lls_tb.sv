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

  // Flits on the PHY ports
  // Each sequenced flit on phy_tx is new (the next sequence number of the session)
  // or a replay of one already sent. A replayed flit that does not follow the
  // sequenced flit before it marks the start of a replay. While the watch is on, the
  // flits are kept, and a flit ahead of the next number, an initialization flit or a
  // reserved type is an error.
  typedef struct {
    real     time_ns;
    header_t header;
    bit      replayed;
  } sent_flit_t;

  bit         watch_sent = 1'b0;
  sent_flit_t sent_flits [$];
  logic [9:0] sent_next = '0;
  logic [9:0] sent_last_seq = '0;
  int         sent_replays = 0;
  logic [9:0] received_ack = '0;

  always @(negedge clk_phy_tx)
    if (phy_tx_valid === 1'b1 && crc_good(phy_tx_flit)) begin
      sent_flit_t sent;
      int behind;
      sent.time_ns = $realtime;
      sent.header = header_of(phy_tx_flit);
      sent.replayed = 1'b0;
      behind = (sent_next - sent.header.seq) & 10'h3FF;
      case (sent.header.kind)
        KIND_INIT: begin
          sent_next = '0;
          if (watch_sent) fail("the link left run while a PHY clock stopped and started again");
        end
        KIND_SEQUENCED: begin
          if (behind == 0) begin
            sent_next++;
          end else if (behind < 512) begin
            sent.replayed = 1'b1;
            if (sent.header.seq != sent_last_seq + 10'd1) sent_replays++;
          end else if (watch_sent) begin
            fail($sformatf("phy_tx sent flit %0d while the next new flit was %0d", sent.header.seq, sent_next));
          end
          sent_last_seq = sent.header.seq;
        end
        KIND_CONTROL: begin
          if (watch_sent && sent.header.seq != sent_next)
            fail($sformatf("phy_tx sent a control flit with seq %0d while the next new flit was %0d",
                           sent.header.seq, sent_next));
        end
        default: if (watch_sent) fail($sformatf("phy_tx sent a flit of type %0d", sent.header.kind));
      endcase
      if (watch_sent) sent_flits.push_back(sent);
    end

  // Acknowledgment of the last good flit that reached the receive FIFO
  // A flit is written into the FIFO in the cycle after the port register takes it, so
  // when clk_phy_rx stops, the last flit taken waits in the port register.
  logic [9:0] port_ack = '0;
  bit port_held = 1'b0;

  always @(posedge clk_phy_rx) begin
    if (port_held) received_ack = port_ack;
    port_held = phy_rx_valid === 1'b1 && crc_good(phy_rx_flit) && header_of(phy_rx_flit).kind != KIND_INIT;
    if (port_held) port_ack = header_of(phy_rx_flit).ack;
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

    // Keep the burst on until an overflow is counted
    // At 666 ps the unpacker drains faster, and the first overflow can come
    // after 2000 ns, so the register is read every 500 ns for up to 6000 ns more.
    for (int i = 0; i < 12; i++) begin
      reg_read(ADDRESS_STATUS_ERRORS, data);
      if (data[23:16] != 0) break;
      wait_ns(500);
    end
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

    // Count protocol errors that meet in one cycle, as the error_count run does
    test_error_count();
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

    // Header-only rates, as the header_rate run measures them
    header_rate_phases();
  endtask

  // Header-only messages at the packer's bounds
  // The ring offers a header-only message in every ring cycle in which it holds
  // an eject credit of an offered VC, and the remote returns link credit at its
  // VC's next turn, so that only the eject port, the eject credit loop and the
  // start limit bound the rate. The bound is the least of one message a ring
  // cycle, the VCs' entries over the loop (2 ring cycles when the ring model
  // answers within the cycle, 4 when it registers each way) and 1.4 starts on
  // each sequenced flit at one flit a PHY cycle. The rate must come within 1%
  // of it. Only the window's edges move the count: the start limit's burst of
  // 12 and the flits held in the transmit FIFO and pipe, about 25 messages in
  // all, which is under 0.6% of the 4,200 ring cycles of a 3000 ns window.
  // The registered loop of one VC stays below the start limit and the
  // transmit FIFO, so its shorter window moves by a message at most.
  function automatic int remote_accepted();
    int sum = 0;
    for (int vc = 0; vc < NUM_VC; vc++) sum += int'(remote.accepted[vc]);
    return sum;
  endfunction

  task automatic header_rate_case(string name, int vc_mask, int loop_delay, real warm_ns, real window_ns);
    int vcs = $countones(vc_mask);
    real loop_bound = real'(vcs * EJECT_CREDITS) / real'(2 + loop_delay);
    real start_bound = 1.4 * ring_period / phy_tx_period;
    real bound = 1.0;
    int required;
    int earlier_ejects;
    int earlier_accepted;
    int ejected;
    int accepted;
    longint sequenced;
    int rate;
    int tx_permille;
    int rx_permille;
    if (loop_bound < bound) bound = loop_bound;
    if (start_bound < bound) bound = start_bound;
    required = int'($floor(990.0 * bound));

    progress($sformatf("header rate: %s, %0d VCs offered, eject credit loop of %0d ring cycles, bound %0.3f messages a ring cycle (loop %0.3f, start limit %0.3f)",
                       name, vcs, 2 + loop_delay, bound, loop_bound, start_bound));
    ring_eject_vc_mask = vc_mask;
    ring_loop_delay = loop_delay;
    wait_ns(warm_ns);

    // Count ejects and the remote's starts over the window
    earlier_ejects = total(ring_ejects);
    earlier_accepted = remote_accepted();
    measure(window_ns, tx_permille, rx_permille);
    ejected = total(ring_ejects) - earlier_ejects;
    accepted = remote_accepted() - earlier_accepted;
    sequenced = tx_cycles - tx_idle - tx_control;
    rate = int'((1000 * longint'(ejected)) / (stall_ring_cycles > 0 ? stall_ring_cycles : 1));
    progress($sformatf("header rate: %s: %0d messages ejected and %0d started at the remote in %0d ring cycles, %0.3f messages and %0.3f sequenced flits a ring cycle, %0.2f messages a flit",
                       name, ejected, accepted, stall_ring_cycles, real'(ejected) / real'(stall_ring_cycles),
                       real'(sequenced) / real'(stall_ring_cycles), real'(ejected) / real'(sequenced > 0 ? sequenced : 1)));
    figure($sformatf("header_rate_%s_permille", name), rate);
    figure($sformatf("header_rate_%s_required_permille", name), required);
    if (rate < required)
      fail($sformatf("header rate: %s: %0d of 1000 ring cycles ejected a message, below the %0d required (0.99 of the bound %0.3f)",
                     name, rate, required, bound));
  endtask

  task automatic header_rate_phases();
    int loop_delay = ring_loop_delay;
    bit at_once = remote_credit_at_once[0];
    int region = remote_region[0][0];
    progress("header rate: header-only messages, TX_FIFO_LIMIT 8 and link credit never short");
    reg_expect(ADDRESS_TX_FIFO_LIMIT, 32'hF, 32'h8, "TX_FIFO_LIMIT");
    reg_write_value(ADDRESS_STATUS_ERRORS, 0);
    remote_credit_at_once[0] = 1'b1;
    remote_generate[0] = 1'b0;
    ring_update_enable = 1'b0;
    ring_eject_permille = 1000;
    ring_eject_line_percent = 0;
    ring_eject_enable = 1'b1;
    header_rate_case("all_vcs", (1 << NUM_VC) - 1, 0, 1000.0, 5000.0);

    // Give VC 0 all 128 entries of the remote's buffer
    // One VC near a message a ring cycle keeps about 100 messages in flight
    // over the round trip, more than its region of 128 / NUM_VC entries.
    // Its limit only rises here, and it comes back down after the drain,
    // when no message is in flight.
    remote_region[0][0] = 128;
    header_rate_case("one_vc", 1, 0, 500.0, 3000.0);
    header_rate_case("one_vc_registered", 1, 2, 500.0, 1500.0);

    // Drain through the registered loop, then restore the run's own settings
    ring_eject_vc_mask = (1 << NUM_VC) - 1;
    remote_credit_at_once[0] = at_once;
    drain(5000);
    ring_loop_delay = loop_delay;
    remote_region[0][0] = region;
    check_errors_register(0, 0, 0, 0, "header rate");
    expect_replays(0, 0, "header rate");
  endtask

  task automatic test_header_rate();
    header_rate_phases();
  endtask

  // Stopped PHY clocks
  localparam int STOP_MID_TRAFFIC = 0;
  localparam int STOP_IN_REPLAY   = 1;
  localparam int STOP_AT_LIMIT    = 2;
  localparam int STOP_IDLE        = 3;

  function automatic string stop_name(int situation);
    case (situation)
      STOP_MID_TRAFFIC: return "mid-traffic";
      STOP_IN_REPLAY:   return "during a replay";
      STOP_AT_LIMIT:    return "with the transmit FIFO at its limit";
      default:          return "from an idle link, messages after the stop";
    endcase
  endfunction

  // Sequence number a at or before b
  function automatic bit seq_not_after(logic [9:0] a, logic [9:0] b);
    return ((b - a) & 10'h3FF) < 512;
  endfunction

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  // Traffic of each situation, with the remote sending throughout
  task automatic stop_traffic(int situation);
    ring_eject_line_percent = 75;
    ring_eject_enable = situation != STOP_IDLE;
    ring_eject_permille = (situation == STOP_MID_TRAFFIC) ? 400 : 1000;
    ring_update_enable = situation != STOP_IDLE;
    ring_update_permille = (situation == STOP_AT_LIMIT) ? 1000 : 100;
    remote_generate[0] = 1'b1;
    remote_line_percent[0] = 75;
    remote_update_permille[0] = 200;
  endtask

  // Lose a flit at the remote and wait until the replay that its NAK asks for leaves
  task automatic start_nak_replay();
    int replays = sent_replays;
    channel[1].drop_next = 1;
    for (int i = 0; i < 200 && sent_replays == replays; i++) wait_ns(5);
    if (sent_replays == replays) fail("no replay left phy_tx after a flit was lost at the remote");
    repeat (3) @(negedge clk_phy_tx);
  endtask

  // Bring the block's transmit side to control flits alone, with the remote still sending
  task automatic idle_transmit();
    traffic(1'b0, 75);
    ring_update_enable = 1'b0;
    remote_update_permille[0] = 0;
    wait_quiet(4000, "idle before the stop");
    remote_generate[0] = 1'b1;
    remote_update_permille[0] = 200;
    sent_flits.delete();
    wait_ns(200);
    foreach (sent_flits[i])
      if (sent_flits[i].header.kind != KIND_CONTROL) begin
        fail($sformatf("phy_tx sent %s on an idle link", describe_header(sent_flits[i].header)));
        break;
      end
  endtask

  function automatic string describe_header(header_t header);
    flit_t flit = '0;
    flit[95:0] = header;
    return describe(flit);
  endfunction

  // Recovery: everything arrives, the link stays in run, and the only errors are replays
  task automatic check_recovery(string where, int session, int replays_low, int replays_high, int seen);
    traffic(1'b0, 75);
    ring_update_enable = 1'b0;
    remote_update_permille[0] = 0;
    wait_quiet(5000, where);
    check_errors_register(0, 0, 0, 0, where);
    expect_replays(replays_low, replays_high, where);
    expect_replays(seen, seen, $sformatf("%s, against the %0d replays seen starting on phy_tx", where, seen));
    reg_expect(ADDRESS_STATUS, 32'h1, 32'h1, $sformatf("STATUS after %s", where));
    if (remote_sessions[0] != session)
      fail($sformatf("%s: the link was initialized again (session %0d, was %0d)", where, remote_sessions[0], session));
  endtask

  // One stop of clk_phy_tx
  // After the stop the replay waits for room, so the flits that leave after the restart
  // and before the first replayed one are the FIFO's content. That content includes the
  // head flit, fetched before the stop and not counted by the limit, so one flit more
  // leaves than the FIFO's own bound. The flits that were sent before the stop are
  // acknowledged during it, so the replay starts at the first flit that the FIFO held.
  // A stop during a replay leaves replayed flits in the FIFO, which are told from the
  // later ones by their acks: the remote sends throughout, so the flits written before
  // the stop carry older acks than those written after the restart.
  task automatic tx_stop_case(int situation, int limit, int timeout);
    string where = $sformatf("tx stop %s, TX_FIFO_LIMIT %0d", stop_name(situation), limit);
    int session = remote_sessions[0];
    real stop_ns = timeout * ring_period + 500.0;
    int high = ((situation == STOP_IDLE) ? limit : limit + 3) + 1;
    int replays;
    int first;
    int content;
    int replayed_at = -1;
    real stop_time;
    logic [9:0] last_before;
    logic [9:0] stale_bound;
    logic [9:0] live_bound;
    logic [9:0] first_new;
    bit new_seen = 1'b0;

    progress($sformatf("%s: REPLAY_TIMEOUT %0d, clk_phy_tx stops for %0.0f ns", where, timeout, stop_ns));
    reg_write_value(ADDRESS_TX_FIFO_LIMIT, limit);
    reg_write_value(ADDRESS_REPLAY_TIMEOUT, timeout);
    stop_traffic(situation);
    wait_ns(800);
    if (situation == STOP_IDLE) idle_transmit();
    reg_write_value(ADDRESS_STATUS_ERRORS, 0);
    replays = sent_replays;
    if (situation == STOP_IN_REPLAY) start_nak_replay();

    // Stop the clock after a flit has been taken
    @(negedge clk_phy_tx);
    phy_tx_stopped = 1'b1;
    stop_time = $realtime;
    #0.01;
    last_before = sent_last_seq;
    if (situation == STOP_IDLE) begin
      ring_cycles(40);
      ring_eject_enable = 1'b1;
      ring_update_enable = 1'b1;
    end
    wait_until(stop_time + 100.0);
    stale_bound = remote.next_seq;

    // Check that a replay has started and waits for room
    wait_until(stop_time + timeout * ring_period + 150.0);
    reg_expect(ADDRESS_STATUS, 32'h3, 32'h3, $sformatf("STATUS of %s past REPLAY_TIMEOUT", where));
    expect_replays(1, 1, $sformatf("%s, clock still stopped", where));
    wait_until(stop_time + stop_ns - 60.0);
    live_bound = remote.next_seq;
    if (live_bound == stale_bound)
      fail($sformatf("%s: the remote sent no new flit during the stop, so stale and live fields cannot be told apart", where));
    wait_until(stop_time + stop_ns);
    first = sent_flits.size();
    phy_tx_stopped = 1'b0;

    // Find the first replayed flit after the restart
    for (int i = 0; i < 300 && replayed_at < 0; i++) begin
      @(negedge clk_phy_tx);
      #0.01;
      for (int k = first; k < sent_flits.size() && replayed_at < 0; k++)
        if (sent_flits[k].replayed) replayed_at = k;
    end
    if (replayed_at < 0) begin
      fail($sformatf("%s: no replayed flit within 300 PHY cycles of the restart", where));
      return;
    end
    content = replayed_at - first;

    // The flits written before the restart carry the fields of their time, later ones live fields
    if (!seq_not_after(sent_flits[first].header.ack, stale_bound))
      fail($sformatf("%s: the first flit after the restart carries ack %0d, later than the %0d flits that the remote had sent 100 ns into the stop",
                     where, sent_flits[first].header.ack, stale_bound));
    if (first + high + 4 < sent_flits.size() && !seq_not_after(live_bound, sent_flits[first + high + 4].header.ack))
      fail($sformatf("%s: flit %0d after the restart carries ack %0d, older than the %0d flits that the remote had sent 60 ns before it",
                     where, high + 4, sent_flits[first + high + 4].header.ack, live_bound));

    if (situation == STOP_IN_REPLAY) begin
      if (!sent_flits[first].replayed || sent_flits[first].header.seq != last_before + 10'd1)
        fail($sformatf("%s: the first flit after the restart is %s, not the next replayed flit %0d",
                       where, describe_header(sent_flits[first].header), last_before + 10'd1));
      repeat (high + 8) @(negedge clk_phy_tx);
      #0.01;
      content = 0;
      while (first + content < sent_flits.size() && seq_not_after(sent_flits[first + content].header.ack, stale_bound))
        content++;
      progress($sformatf("%s: the replay goes on with flit %0d, %0d flits with acks up to %0d left the FIFO (at most %0d and the head)",
                         where, sent_flits[first].header.seq, content, stale_bound, high - 1));
      if (content > high)
        fail($sformatf("%s: the transmit FIFO held %0d flits when clk_phy_tx started again, above %0d and the head flit",
                       where, content, high - 1));
      if (first + content >= sent_flits.size())
        fail($sformatf("%s: no flit with a live ack within %0d PHY cycles of the restart", where, high + 8));
      else if (!seq_not_after(live_bound, sent_flits[first + content].header.ack))
        fail($sformatf("%s: flit %0d after the restart carries ack %0d, between the %0d of the stop and the %0d of the restart",
                       where, content, sent_flits[first + content].header.ack, stale_bound, live_bound));
    end else begin
      for (int k = first; k < replayed_at; k++) begin
        header_t header = sent_flits[k].header;
        if (header.kind == KIND_SEQUENCED && !new_seen) begin
          first_new = header.seq;
          new_seen = 1'b1;
        end
        if (!seq_not_after(header.ack, stale_bound))
          fail($sformatf("%s: flit %0d from the FIFO carries ack %0d, later than the %0d flits that the remote had sent 100 ns into the stop",
                         where, k - first, header.ack, stale_bound));
      end
      if ($test$plusargs("trace"))
        for (int k = (first > 3) ? first - 3 : 0; k <= replayed_at; k++)
          progress($sformatf("trace: %0.3f %s%s", sent_flits[k].time_ns, describe_header(sent_flits[k].header), sent_flits[k].replayed ? " replayed" : ""));
      progress($sformatf("%s: %0d flits left the transmit FIFO before the replay of flit %0d (at most %0d and the head), acks %0d from the FIFO and %0d live",
                         where, content, sent_flits[replayed_at].header.seq, high - 1, sent_flits[first].header.ack,
                         sent_flits[replayed_at].header.ack));
      if (content > high)
        fail($sformatf("%s: the transmit FIFO held %0d flits when clk_phy_tx started again, above %0d and the head flit",
                       where, content, high - 1));
      if (!new_seen)
        fail($sformatf("%s: the transmit FIFO held no new sequenced flit when clk_phy_tx started again", where));
      else if (sent_flits[replayed_at].header.seq != first_new)
        fail($sformatf("%s: the replay started at flit %0d, not at %0d, the first flit that the FIFO held",
                       where, sent_flits[replayed_at].header.seq, first_new));
      if (!seq_not_after(live_bound, sent_flits[replayed_at].header.ack))
        fail($sformatf("%s: the first replayed flit carries ack %0d, older than the %0d flits that the remote had sent 60 ns before the restart",
                       where, sent_flits[replayed_at].header.ack, live_bound));
    end

    wait_ns(600);
    check_recovery(where, session, 1, 1, sent_replays - replays);
  endtask

  task automatic test_tx_stop();
    wait_ns(300);
    watch_sent = 1'b1;
    tx_stop_case(STOP_MID_TRAFFIC, 8, 400);
    tx_stop_case(STOP_AT_LIMIT, 8, 1024);
    tx_stop_case(STOP_AT_LIMIT, 6, 200);
    tx_stop_case(STOP_IN_REPLAY, 8, 300);
    tx_stop_case(STOP_IDLE, 8, 200);
    tx_stop_case(STOP_IDLE, 6, 600);
    reg_write_value(ADDRESS_TX_FIFO_LIMIT, 8);
    reg_write_value(ADDRESS_REPLAY_TIMEOUT, 32'h400);
    drain(5000);
  endtask

  // One stop of clk_phy_rx
  // No flit reaches the block, so every flit that it sends meanwhile carries one ack,
  // and its window is counted from the ack of the last flit that it received.
  task automatic rx_stop_case(int situation, int timeout, real stop_ns);
    string where = $sformatf("rx stop %s", stop_name(situation));
    int session = remote_sessions[0];
    int replays;
    int first;
    int last;
    int most = 0;
    int low = (situation == STOP_IN_REPLAY) ? 2 : 1;
    int high = low + int'(stop_ns / (timeout * ring_period));
    int with_slots [2];
    int dropped = channel[1].dropped;
    int unsigned limits [8];
    real stop_time;
    logic [9:0] held_ack;
    logic [9:0] settled_ack;
    bit settled = 1'b0;
    bit at_once = remote_credit_at_once[0];

    progress($sformatf("%s: REPLAY_TIMEOUT %0d, clk_phy_rx stops for %0.0f ns", where, timeout, stop_ns));
    reg_write_value(ADDRESS_REPLAY_TIMEOUT, timeout);
    stop_traffic(situation);

    // Return link credit at once before a stop at the limit
    // The limits freeze with the clock, and with the far side's delay the block
    // uses up its link credit before the window reaches row 0, so no replayed
    // flit of that row would carry a message.
    if (situation == STOP_AT_LIMIT) remote_credit_at_once[0] = 1'b1;
    wait_ns(800);
    reg_write_value(ADDRESS_STATUS_ERRORS, 0);
    replays = sent_replays;
    with_slots = remote_duplicates_with_slots[0];
    if (situation == STOP_IN_REPLAY) start_nak_replay();

    // Stop late in row 1 of the replay buffer, so the window runs on into row 0
    if (situation == STOP_AT_LIMIT) begin
      for (int i = 0; i < 2000 && !(sent_next[8] && sent_next[7:0] >= 8'd200); i++) @(negedge clk_phy_tx);
      if (!(sent_next[8] && sent_next[7:0] >= 8'd200))
        fail($sformatf("%s: phy_tx did not reach the end of replay buffer row 1 (next flit %0d)", where, sent_next));
    end

    // Stop the clock after the block has taken a flit
    @(negedge clk_phy_rx);
    phy_rx_stopped = 1'b1;
    stop_time = $realtime;
    held_ack = received_ack;
    for (int vc = 0; vc < NUM_VC; vc++) limits[vc] = remote.limit_sent[vc];
    first = sent_flits.size();
    progress($sformatf("%s: stopped at flit %0d with ack %0d received", where, sent_next, held_ack));
    // Lose a flit at the remote, so that the remote accepts its replayed copy
    if (situation == STOP_MID_TRAFFIC) begin
      wait_ns(50);
      channel[1].drop_next = 1;
    end
    wait_until(stop_time + stop_ns / 2.0);
    reg_expect(ADDRESS_STATUS, 32'h1, 32'h1, $sformatf("STATUS of %s", where));
    wait_until(stop_time + stop_ns);
    last = sent_flits.size();
    phy_rx_stopped = 1'b0;

    // Check the ack and the window of every flit sent during the stop
    for (int k = first; k < last; k++) begin
      header_t header = sent_flits[k].header;
      if (sent_flits[k].time_ns > stop_time + 40.0) begin
        if (!settled) begin
          settled_ack = header.ack;
          settled = 1'b1;
        end else if (header.ack != settled_ack) begin
          fail($sformatf("%s: phy_tx ack moved from %0d to %0d while no flit reached the block", where, settled_ack,
                         header.ack));
          break;
        end
      end
      if (header.kind == KIND_SEQUENCED && !sent_flits[k].replayed) begin
        int window = ((header.seq - held_ack) & 10'h3FF) + 1;
        if (window > most) most = window;
        if (window > 511) begin
          fail($sformatf("%s: flit %0d makes a window of %0d flits above ack %0d", where, header.seq, window, held_ack));
          break;
        end
      end
    end
    progress($sformatf("%s: %0d flits sent during the stop, %0d replays started, window up to %0d flits",
                       where, last - first, sent_replays - replays, most));
    if (situation == STOP_AT_LIMIT && most < 511)
      fail($sformatf("%s: the window reached %0d flits, short of the 511 that pool updates alone can fill", where, most));

    // The first limits after the restart let the block start messages beyond the old ones
    wait_ns(1500);
    for (int vc = 0; vc < NUM_VC; vc++)
      if (remote.far_started[vc] <= limits[vc])
        fail($sformatf("%s: 1500 ns after the restart vc %0d has started %0d messages, none beyond the limit %0d sent before the stop",
                       where, vc, remote.far_started[vc], limits[vc]));

    check_recovery(where, session, low, high, sent_replays - replays);
    if (situation == STOP_MID_TRAFFIC && channel[1].dropped != dropped + 1)
      fail($sformatf("%s: %0d flits were lost at the remote during the stop, expected one", where,
                     channel[1].dropped - dropped));
    if (situation == STOP_AT_LIMIT) begin
      progress($sformatf("%s: the remote compared %0d and %0d replayed flits with messages from rows 0 and 1",
                         where, remote_duplicates_with_slots[0][0] - with_slots[0],
                         remote_duplicates_with_slots[0][1] - with_slots[1]));
      for (int row = 0; row < 2; row++)
        if (remote_duplicates_with_slots[0][row] - with_slots[row] < 20)
          fail($sformatf("%s: only %0d replayed flits with messages came from replay buffer row %0d", where,
                         remote_duplicates_with_slots[0][row] - with_slots[row], row));
    end
    remote_credit_at_once[0] = at_once;
  endtask

  task automatic test_rx_stop();
    wait_ns(300);
    watch_sent = 1'b1;
    rx_stop_case(STOP_MID_TRAFFIC, 300, 1000.0);
    rx_stop_case(STOP_IN_REPLAY, 1024, 1500.0);
    rx_stop_case(STOP_AT_LIMIT, 800, 2000.0);
    reg_write_value(ADDRESS_REPLAY_TIMEOUT, 32'h400);
    drain(5000);
  endtask

  // Protocol errors that meet in one ring cycle
  // Each source of a protocol error is a bit of a case. The ring port's strays
  // are registered at the eject port in the cycle after they are driven, and a
  // cycle later in the packer. The count must advance by the number of errors
  // in every case, and a case in which two or more meet counts as missed when
  // it does not. The receive region of the last VC is filled first and
  // clk_phy_tx stays stopped, so that every staging entry and the pool-update
  // queue stay full.
  localparam int SOURCE_EJECT_VC = 0;
  localparam int SOURCE_UPDATE_VC = 1;
  localparam int SOURCE_EJECT_FULL = 2;
  localparam int SOURCE_UPDATE_FULL = 3;
  localparam int SOURCE_ACK = 4;
  localparam int SOURCE_RESERVED = 5;
  localparam int SOURCE_SAME_BANK = 6;
  localparam int SOURCE_SLOTS = 7;
  localparam int SOURCE_REGION = 8;
  localparam int SOURCES = 9;
  localparam int RING_SOURCES = 'hF;

  string source_names [SOURCES] = '{"eject on a VC at or above NUM_VC", "update with VC bit 3 set",
                                    "eject to a full VC", "update to a full queue", "ack outside the window",
                                    "reserved flit type", "two updates in one bank", "data slot where none is due",
                                    "message beyond a full region"};
  int protocol_count = 0;
  int meeting_cases = 0;
  int meeting_cases_missed = 0;

  function automatic string case_name(int mask);
    string name = "";
    for (int source = 0; source < SOURCES; source++)
      if (mask[source]) name = (name == "") ? source_names[source] : {name, ", ", source_names[source]};
    return name;
  endfunction

  // Wait until just after the given rising edge of clk_ring
  task automatic wait_ring_edge(longint number, string what);
    if (last_ring_edge($realtime) >= number) begin
      fail($sformatf("error_count: %s: ring edge %0d had passed when the case was placed", what, number));
      return;
    end
    do @(posedge clk_ring); while (last_ring_edge($realtime) < number);
    #0.01;
  endtask

  // Send the remote's error flits, the flit with the latest error first
  // The read register takes a flit at its pop edge. A reserved type or a second
  // update in one bank is registered two edges later, data where none is due
  // three, and an ack outside the window or a message beyond a full region four.
  // Flits of three consecutive PHY cycles pop in three consecutive ring cycles
  // only while two PHY cycles last less than three ring cycles, which the
  // 1.5 GHz grade misses. The receive errors of the largest case therefore
  // come from flits that pop at edges p, p+1 and p+3: a flit whose second
  // message is the one beyond the region, which holds the unpacker a cycle
  // longer, then data where none is due with the ack outside the window, then
  // the third flit's error.
  task automatic add_error_flit(int content, bit bad_ack, int lag);
    error_flit_t flit;
    flit.content = content;
    flit.bad_ack = bad_ack;
    flit.lag = lag;
    remote_error_flits[0].push_back(flit);
  endtask

  task automatic place_receive_errors(int mask, output longint error_edge);
    int groups = remote_error_groups[0];
    real deadline = $realtime + 300.0;
    int third = mask[SOURCE_RESERVED] ? ERROR_FLIT_RESERVED_TYPE : ERROR_FLIT_SAME_BANK;
    error_edge = -1;
    remote_error_flits[0].delete();
    if (mask[SOURCE_SLOTS] && (mask[SOURCE_RESERVED] || mask[SOURCE_SAME_BANK])
        && (mask[SOURCE_ACK] || mask[SOURCE_REGION])) begin
      if (!mask[SOURCE_ACK] || !mask[SOURCE_REGION]) begin
        fail($sformatf("error_count: %s: no flits are laid out for this case", case_name(mask)));
        return;
      end
      add_error_flit(ERROR_FLIT_TWO_MESSAGES, 1'b0, 5);
      add_error_flit(ERROR_FLIT_MALFORMED, 1'b1, 4);
      add_error_flit(third, 1'b0, 2);
    end else begin
      if (mask[SOURCE_ACK] || mask[SOURCE_REGION])
        add_error_flit(mask[SOURCE_REGION] ? ERROR_FLIT_FULL_REGION : ERROR_FLIT_CONTROL, mask[SOURCE_ACK], 4);
      if (mask[SOURCE_SLOTS]) add_error_flit(ERROR_FLIT_MALFORMED, 1'b0, 3);
      if (mask[SOURCE_RESERVED] || mask[SOURCE_SAME_BANK]) add_error_flit(third, 1'b0, 2);
    end
    if (remote_error_flits[0].size() == 0) return;
    while (remote_error_groups[0] == groups && $realtime < deadline) @(posedge clk_ring);
    if (remote_error_groups[0] == groups) begin
      fail($sformatf("error_count: %s: the remote found no cycle to send its error flits in within 300 ns",
                     case_name(mask)));
      remote_error_flits[0].delete();
      return;
    end
    error_edge = remote_error_edge[0];
  endtask

  // Drive the ring port's strays so that their errors are registered at edge error_edge
  task automatic place_ring_errors(int mask, longint error_edge);
    if (mask[SOURCE_EJECT_FULL] || mask[SOURCE_UPDATE_FULL]) begin
      wait_ring_edge(error_edge - 2, case_name(mask));
      if (mask[SOURCE_EJECT_FULL]) ring_stray_eject_vc = random_below(NUM_VC);
      if (mask[SOURCE_UPDATE_FULL]) ring_stray_update_vc = random_below(8);
    end
    if (mask[SOURCE_EJECT_VC] || mask[SOURCE_UPDATE_VC]) begin
      wait_ring_edge(error_edge - 1, case_name(mask));
      if (mask[SOURCE_EJECT_VC]) ring_stray_eject_vc = NUM_VC + random_below(16 - NUM_VC);
      if (mask[SOURCE_UPDATE_VC]) ring_stray_update_vc = 8 + random_below(8);
    end
  endtask

  // Read the count and compare it with the count before and the errors added
  task automatic check_protocol_count(string what, int errors, int expected);
    logic [31:0] data;
    reg_read(ADDRESS_STATUS_ERRORS, data);
    progress($sformatf("error_count: %s: protocol count %0d, was %0d, expected %0d", what, data[15:8], protocol_count,
                       expected));
    if (data[7:0] != 0 || data[23:16] != 0)
      fail($sformatf("error_count: %s: STATUS_ERRORS counts %0d CRC errors and %0d receive FIFO overflows, expected none",
                     what, data[7:0], data[23:16]));
    if (int'(data[15:8]) != expected) begin
      fail($sformatf("error_count: %s: the protocol error count went from %0d to %0d, expected %0d",
                     what, protocol_count, data[15:8], expected));
      if (errors >= 2) meeting_cases_missed++;
    end
    if (errors >= 2) meeting_cases++;
    protocol_count = data[15:8];
  endtask

  // One case: every source of the mask in one ring cycle
  task automatic error_case(int mask);
    longint error_edge;
    int errors = $countones(mask);
    place_receive_errors(mask, error_edge);
    if (error_edge < 0) error_edge = last_ring_edge($realtime) + 4;
    place_ring_errors(mask, error_edge);
    wait_ring_edge(error_edge + 10, case_name(mask));
    check_protocol_count($sformatf("%0d at ring edge %0d (%s)", errors, error_edge, case_name(mask)), errors,
                         (protocol_count + errors > 255) ? 255 : protocol_count + errors);
  endtask

  // A write of STATUS_ERRORS with the four ring port errors at an edge near it
  // Ring edge 1 is the first after the clk_reg edge that registers the request.
  // The ring domain takes the request at edge 3 and decodes the write at edge 4,
  // and the running total is cleared at edge 5. That clear wins over the errors
  // registered at edge 1 and before, which would reach the total at edge 5, and
  // the errors registered at edge 2 are still in the pipeline and are counted
  // after it. The released design counts an error at the edge after it is
  // registered, so there the clear also wins over the errors of edges 2 to 4.
  task automatic clear_case(int edge_number, int expected, string what);
    real request_time;
    longint first_edge;

    // Let the last access's acknowledge fall, and keep clk_reg's edge clear of clk_ring's
    // The access drives the request at the first falling clk_reg edge after its call. The
    // call is made a quarter period after a rising edge, clear of both edges, because a
    // call made at a falling edge sees that edge in one simulator and the next in another.
    wait_ns(60);
    @(posedge clk_reg);
    wait_ns(reg_period / 4.0);
    request_time = $realtime + 0.75 * reg_period;
    while (near_ring_edge(request_time)) begin
      wait_ns(reg_period);
      request_time = $realtime + 0.75 * reg_period;
    end
    first_edge = next_ring_edge(request_time);

    // Drive the strays from ahead of the request, since edge 1 needs them two edges early
    fork
      reg_write_value(ADDRESS_STATUS_ERRORS, 0);
      place_ring_errors(RING_SOURCES, first_edge + edge_number - 1);
      begin
        wait (reg_req === 1'b1);
        @(posedge clk_reg);
        if ($realtime < request_time - 0.001 || $realtime > request_time + 0.001)
          fail($sformatf("error_count: clear: the request was registered at %0.3f ns, not at %0.3f ns as planned",
                         $realtime, request_time));
      end
    join
    wait_ns(20);
    check_protocol_count($sformatf("clear, four errors at ring edge %0d, %0d after the request (%s)",
                                   first_edge + edge_number - 1, edge_number, what), 0, expected);
  endtask

  // Wait until the remote has used every credit of the VC
  task automatic fill_region(int vc);
    int started = -1;
    real deadline = $realtime + 4000.0;
    while ($realtime < deadline) begin
      wait_ns(300);
      if (remote.started[vc] == remote.limit_in[vc] && int'(remote.started[vc]) == started) return;
      started = remote.started[vc];
    end
    fail($sformatf("error_count: the remote still had credits for vc %0d after 4000 ns", vc));
  endtask

  // Wait until the ring has held no eject or update credit for 200 ring cycles
  task automatic fill_packer();
    int quiet = 0;
    real deadline = $realtime + 4000.0;
    while ($realtime < deadline && quiet < 20) begin
      ring_cycles(10);
      quiet++;
      for (int vc = 0; vc < NUM_VC; vc++) if (ring_eject_credits[vc] != 0) quiet = 0;
      if (ring_update_credits != 0) quiet = 0;
    end
    if (quiet < 20) fail("error_count: the staging entries and the update queue did not fill within 4000 ns");
  endtask

  task automatic test_error_count();
    int full_vc = NUM_VC - 1;
    int left_out [2] = '{SOURCE_RESERVED, SOURCE_SAME_BANK};
    longint single_edge;
    ring_period_ns = ring_period;
    phy_rx_period_ns = phy_rx_period;

    progress("error_count: REPLAY_TIMEOUT 65535 and no remote timeout, so that no replay runs");
    reg_write_value(ADDRESS_REPLAY_TIMEOUT, 32'hFFFF);
    remote_timeout[0] = 1000000;

    progress($sformatf("error_count: the remote fills the receive region of vc %0d, whose inject credits are held",
                       full_vc));
    ring_inject_hold_mask = 1 << full_vc;
    remote_vc_mask[0] = 1 << full_vc;
    remote_line_percent[0] = 0;
    remote_generate[0] = 1'b1;
    fill_region(full_vc);
    remote_generate[0] = 1'b0;
    remote_full_vc[0] = full_vc;

    progress("error_count: clk_phy_tx stops, and the ring fills every staging entry and the update queue");
    @(negedge clk_phy_tx);
    phy_tx_stopped = 1'b1;
    ring_eject_line_percent = 0;
    ring_eject_enable = 1'b1;
    ring_update_enable = 1'b1;
    ring_update_permille = 1000;
    fill_packer();
    ring_eject_enable = 1'b0;
    ring_update_enable = 1'b0;
    reg_write_value(ADDRESS_STATUS_ERRORS, 0);
    check_protocol_count("after a clear", 0, 0);

    progress("error_count: each source alone");
    for (int source = 0; source < SOURCES; source++) error_case(1 << source);

    progress("error_count: each pair of sources in one ring cycle");
    for (int first = 0; first < SOURCES; first++)
      for (int second = first + 1; second < SOURCES; second++)
        if (first != SOURCE_RESERVED || second != SOURCE_SAME_BANK) error_case((1 << first) | (1 << second));

    progress("error_count: eight errors in one ring cycle, the most that can meet");
    foreach (left_out[i]) error_case(((1 << SOURCES) - 1) & ~(1 << left_out[i]));

    progress("error_count: single errors in consecutive ring cycles up to 251, then eight in one cycle");
    single_edge = last_ring_edge($realtime) + 2;
    for (int count = protocol_count; count < 251; count++) begin
      wait_ring_edge(single_edge, "single errors");
      ring_stray_eject_vc = NUM_VC + random_below(16 - NUM_VC);
      single_edge++;
    end
    wait_ring_edge(single_edge + 10, "single errors");
    check_protocol_count("single errors up to 251", 1, 251);
    error_case(((1 << SOURCES) - 1) & ~(1 << SOURCE_RESERVED));
    error_case(RING_SOURCES);

    progress("error_count: a write of STATUS_ERRORS in a cycle with four errors");
    clear_case(2, 4, "counted after the clear");
    clear_case(1, 0, "the clear wins");

    figure("error_count_meeting_cases", meeting_cases);
    figure("error_count_meeting_cases_missed", meeting_cases_missed);
    progress($sformatf("error_count: %0d of %0d cases in which errors meet were counted short", meeting_cases_missed,
                       meeting_cases));

    progress("error_count: clk_phy_tx runs again, and the held messages drain");
    phy_tx_stopped = 1'b0;
    ring_inject_hold_mask = 0;
    remote_vc_mask[0] = (1 << NUM_VC) - 1;
    remote_line_percent[0] = 75;
    ring_eject_line_percent = 75;
    ring_update_permille = 100;
    wait_ns(500);
    remote_timeout[0] = 400;
    reg_write_value(ADDRESS_REPLAY_TIMEOUT, 32'h400);
    reg_write_value(ADDRESS_STATUS_ERRORS, 0);
    drain(5000);
    check_errors_register(0, 0, 0, 0, "error_count");
  endtask

  // Run selection
  initial begin
    string test = "workload";
    int seed = 1;
    real credit_delay;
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
    ring_period_ns = ring_period;
    if ($test$plusargs("remote_credit_at_once")) remote_credit_at_once[0] = 1'b1;
    if ($value$plusargs("remote_credit_delay_ns=%f", credit_delay)) remote_credit_delay_ns[0] = credit_delay;
    test_name = test;
    progress($sformatf("sombor_lls_tb: test %s, NUM_VC %0d, seed %0d, ring period %0.4f ns", test, NUM_VC, seed,
                       ring_period));
    if (remote_credit_at_once[0])
      progress("sombor_lls_tb: the remote returns each link credit at its VC's next turn");
    else
      progress($sformatf("sombor_lls_tb: the remote returns each link credit %0.1f ns after accepting its message",
                         remote_credit_delay_ns[0]));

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
      "tx_stop":       test_tx_stop();
      "rx_stop":       test_rx_stop();
      "error_count":   test_error_count();
      "header_rate":   test_header_rate();
      default:         fail($sformatf("unknown test %s", test));
    endcase
    progress($sformatf("%s finished", test));
    finish_bench();
  end

endmodule
