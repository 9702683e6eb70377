// Register port and register unit test

module reg_port_tb #(
  parameter int NUM_VC = 8
);

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG = 16'h0004;
  localparam logic [15:0] ADDR_CONTROL = 16'h0008;
  localparam logic [15:0] ADDR_TX_FIFO_LIMIT = 16'h000C;
  localparam logic [15:0] ADDR_REPLAY_TIMEOUT = 16'h0010;
  localparam logic [15:0] ADDR_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_STATUS_ERRORS = 16'h0018;
  localparam logic [15:0] ADDR_REGION = 16'h0020;

  logic         reg_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rx_clk = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         reg_rst;
  logic         ring_rst;

  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         req_valid;
  logic         req_write;
  logic [15:0]  req_addr;
  logic [31:0]  req_wdata;
  logic [31:0]  rsp_rdata;

  logic                link_enable;
  logic [3:0]          tx_fifo_limit;
  logic [15:0]         replay_timeout;
  logic [NUM_VC*8-1:0] region_size;
  logic                link_run = 1'b1;
  logic                replay_active = 1'b0;
  logic                rx_empty = 1'b1;
  logic                crc_error = 1'b0;
  logic [7:0]          protocol_errors = '0;
  logic                replay_start = 1'b0;
  logic [1:0]          rx_overflow_gray = 2'b00;

  int  errors = 0;
  int  accesses = 0;
  int  access_cycles = 0;
  int  crc_expected = 0;
  int  protocol_expected = 0;
  int  protocol_pipe [3] = '{0, 0, 0};
  int  replay_expected = 0;
  int  overflow_expected = 0;
  int  error_percent = 0;
  int  overflow_requests = 0;
  int  ring_reset_cycles = 0;
  int  region_model [NUM_VC];
  logic [31:0] held_rdata;
  logic        held_ack = 1'b0;
  bit          checking = 1'b0;
  int          reg_reset_cycles = 0;
  int          ring_requests = 0;
  longint      last_negedge = -1;

  lls_reset_sync u_reg_rst_sync (.clk(reg_clk), .rst_n_in(rst_reg_n), .scan_mode(1'b0), .rst_out(reg_rst));
  lls_reset_sync u_ring_rst_sync (.clk(ring_clk), .rst_n_in(rst_ring_n), .scan_mode(1'b0), .rst_out(ring_rst));

  lls_reg_port u_reg_port (
    .reg_clk, .reg_rst, .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .clk(ring_clk), .rst(ring_rst), .req_valid, .req_write, .req_addr, .req_wdata, .rsp_rdata
  );

  lls_csr #(.NUM_VC(NUM_VC)) u_csr (
    .clk(ring_clk), .rst(ring_rst), .req_valid, .req_write, .req_addr, .req_wdata, .rsp_rdata,
    .link_enable, .tx_fifo_limit, .replay_timeout, .region_size,
    .link_run, .replay_active, .rx_empty, .crc_error, .protocol_errors, .replay_start, .rx_overflow_gray
  );

  // Run the clocks
  always #5ns reg_clk = ~reg_clk;

  initial begin
    #211ps;
    forever begin
      #354ps ring_clk = ~ring_clk;
      #355ps ring_clk = ~ring_clk;
    end
  end

  initial begin
    #77ps;
    forever #500ps rx_clk = ~rx_clk;
  end

  function automatic int saturate(int count);
    return (count > 255) ? 255 : count;
  endfunction

  // Drive error pulses and model the counters, where a clear wins
  // The protocol errors of a cycle reach the count three ring edges later
  // than the other events, so they pass a three-stage model pipe first. At
  // 100% one error a cycle walks through the eight sources, so that the
  // count after a clear does not saturate.
  always @(posedge ring_clk) begin
    int protocol_arriving;

    protocol_arriving = protocol_pipe[2];
    protocol_pipe[2] = protocol_pipe[1];
    protocol_pipe[1] = protocol_pipe[0];
    protocol_pipe[0] = $countones(protocol_errors);
    if (ring_rst || u_csr.write_errors_q) begin
      crc_expected = 0;
      protocol_expected = 0;
      replay_expected = 0;
    end else begin
      crc_expected = saturate(crc_expected + int'(crc_error));
      protocol_expected = saturate(protocol_expected + protocol_arriving);
      replay_expected = saturate(replay_expected + int'(replay_start));
    end
    if (ring_rst)
      protocol_pipe = '{0, 0, 0};
    crc_error <= ($urandom_range(99) < error_percent);
    if (error_percent == 100)
      protocol_errors <= (protocol_errors == '0) ? 8'd1 : {protocol_errors[6:0], protocol_errors[7]};
    else
      for (int i = 0; i < 8; i++)
        protocol_errors[i] <= ($urandom_range(99) < error_percent);
    replay_start <= ($urandom_range(99) < error_percent);
  end

  // Count receive overflows in the receive clock
  always @(posedge rx_clk) begin
    if (overflow_requests > 0) begin
      rx_overflow_gray <= {rx_overflow_gray[0], ~rx_overflow_gray[1]};
      overflow_requests = overflow_requests - 1;
    end
  end

  // Count ring-side requests
  always @(posedge ring_clk) begin
    if (checking && req_valid) begin
      ring_requests++;
    end
  end

  always @(negedge reg_clk) begin
    last_negedge = $time;
  end

  // Check the handshake
  always @(posedge reg_clk) begin
    ring_reset_cycles = ring_rst ? ring_reset_cycles + 1 : 0;
    reg_reset_cycles = rst_reg_n ? reg_reset_cycles + 1 : 0;
    if (checking && reg_ack && reg_rst) begin
      $display("ERROR: reg_ack during the register-port reset at %0t", $time);
      errors++;
    end
    if (reg_ack && ring_reset_cycles > 4) begin
      $display("ERROR: reg_ack during the ring reset at %0t", $time);
      errors++;
    end
    if (reg_reset_cycles > 4 && reg_ack && !reg_req && !held_ack) begin
      $display("ERROR: reg_ack rose without a request at %0t", $time);
      errors++;
    end
    if (reg_ack && held_ack && reg_rdata != held_rdata) begin
      $display("ERROR: reg_rdata changed while reg_ack was 1 at %0t", $time);
      errors++;
    end
    held_rdata = reg_rdata;
    held_ack = reg_ack;
  end

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata, output bit done);
    int cycles;
    cycles = 0;
    done = 1'b0;
    rdata = 'x;
    if (last_negedge != $time) begin
      @(negedge reg_clk);
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    forever begin
      @(posedge reg_clk);
      cycles++;
      if (!rst_reg_n) begin
        @(negedge reg_clk);
        reg_req = 1'b0;
        return;
      end
      if (reg_ack) break;
      if (cycles > 400) begin
        $display("ERROR: no acknowledge for address %h at %0t", addr, $time);
        errors++;
        @(negedge reg_clk);
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack && rst_reg_n);
    accesses++;
    access_cycles += cycles;
    done = 1'b1;
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    bit done;
    access(1'b1, addr, wdata, unused, done);
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    bit done;
    access(1'b0, addr, 'x, rdata, done);
    if (rdata !== expected) begin
      $display("ERROR: %s at %h read %h, expected %h", what, addr, rdata, expected);
      errors++;
    end
  endtask

  task automatic expect_reset_values();
    expect_reg(ADDR_ID, 32'h534C_4C53, "ID");
    expect_reg(ADDR_CONFIG, 32'(NUM_VC), "CONFIG");
    expect_reg(ADDR_CONTROL, 32'h1, "CONTROL");
    expect_reg(ADDR_TX_FIFO_LIMIT, 32'h8, "TX_FIFO_LIMIT");
    expect_reg(ADDR_REPLAY_TIMEOUT, 32'h400, "REPLAY_TIMEOUT");
    for (int v = 0; v < 8; v++) begin
      expect_reg(ADDR_REGION + 16'(4 * v), (v < NUM_VC) ? 32'(128 / NUM_VC) : 32'h0, "RX_REGION_SIZE");
    end
  endtask

  task automatic expect_errors(input string what);
    #(10ns);
    expect_reg(ADDR_STATUS_ERRORS, {8'(replay_expected), 8'(overflow_expected), 8'(protocol_expected), 8'(crc_expected)}, what);
  endtask

  task automatic stop_errors();
    error_percent = 0;
    @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  int total;
  int delay_ps;
  int value;
  int vc;
  bit accept;
  bit done;
  logic [31:0] rdata;
  logic [31:0] old_timeout;
  logic [31:0] new_timeout;

  initial begin
    $display("reg_port_tb: NUM_VC %0d", NUM_VC);
    #(40ns);
    checking = 1'b1;
    #(60ns);
    rst_reg_n = 1'b1;
    rst_ring_n = 1'b1;
    @(posedge reg_clk);

    $display("reset values and unmapped addresses");
    expect_reset_values();
    expect_reg(16'h0003, 32'h534C_4C53, "ID with address bits 1:0 set");
    expect_reg(ADDR_STATUS, 32'h5, "STATUS");
    expect_reg(ADDR_STATUS_ERRORS, 32'h0, "STATUS_ERRORS");
    expect_reg(16'h001C, 32'h0, "unmapped 0x1C");
    expect_reg(16'h0040, 32'h0, "unmapped 0x40");
    expect_reg(16'hFFFC, 32'h0, "unmapped 0xFFFC");
    write_reg(16'h001C, 32'hFFFF_FFFF);
    write_reg(ADDR_ID, 32'h0);
    write_reg(ADDR_CONFIG, 32'h0);
    expect_reg(ADDR_ID, 32'h534C_4C53, "ID after a write");
    expect_reg(ADDR_CONFIG, 32'(NUM_VC), "CONFIG after a write");
    link_run = 1'b0;
    replay_active = 1'b1;
    rx_empty = 1'b0;
    expect_reg(ADDR_STATUS, 32'h2, "STATUS");
    rx_empty = 1'b1;

    $display("control registers and their write rules");
    write_reg(ADDR_TX_FIFO_LIMIT, 32'h5);
    expect_reg(ADDR_TX_FIFO_LIMIT, 32'h5, "TX_FIFO_LIMIT");
    write_reg(ADDR_TX_FIFO_LIMIT, 32'h0);
    write_reg(ADDR_TX_FIFO_LIMIT, 32'h9);
    expect_reg(ADDR_TX_FIFO_LIMIT, 32'h5, "TX_FIFO_LIMIT after 0 and 9");
    write_reg(ADDR_TX_FIFO_LIMIT, 32'h1);
    expect_reg(ADDR_TX_FIFO_LIMIT, 32'h1, "TX_FIFO_LIMIT");
    write_reg(ADDR_REPLAY_TIMEOUT, 32'h0);
    expect_reg(ADDR_REPLAY_TIMEOUT, 32'h400, "REPLAY_TIMEOUT after 0");
    write_reg(ADDR_REPLAY_TIMEOUT, 32'hFFFF);
    expect_reg(ADDR_REPLAY_TIMEOUT, 32'hFFFF, "REPLAY_TIMEOUT");
    if (replay_timeout != 16'hFFFF || tx_fifo_limit != 4'd1) begin
      $display("ERROR: outputs do not follow the registers");
      errors++;
    end

    $display("receive region sizes");
    for (int v = 0; v < NUM_VC; v++) region_model[v] = 128 / NUM_VC;
    for (int i = 0; i < 80; i++) begin
      value = (i % 4 == 0) ? 0 : int'($urandom_range(48));
      vc = int'($urandom_range(NUM_VC - 1));
      if (i % 10 == 0) begin
        write_reg(ADDR_CONTROL, 32'(i % 20 == 0));
      end
      rx_empty = ($urandom_range(9) != 0);
      total = 0;
      for (int v = 0; v < NUM_VC; v++) total += (v == vc) ? value : region_model[v];
      accept = !link_enable && rx_empty && value != 0 && total <= 128;
      write_reg(ADDR_REGION + 16'(4 * vc), 32'(value));
      if (accept) region_model[vc] = value;
      expect_reg(ADDR_REGION + 16'(4 * vc), 32'(region_model[vc]), "RX_REGION_SIZE");
      if (region_size[8*vc +: 8] != 8'(region_model[vc])) begin
        $display("ERROR: region_size output of VC %0d", vc);
        errors++;
      end
    end
    rx_empty = 1'b1;

    $display("error counts");
    error_percent = 20;
    overflow_requests = 37;
    overflow_expected = 37;
    #(2us);
    stop_errors();
    expect_errors("STATUS_ERRORS after random errors");
    error_percent = 100;
    write_reg(ADDR_STATUS_ERRORS, 32'h0);
    overflow_expected = 0;
    stop_errors();
    expect_errors("STATUS_ERRORS with a clear during counts");
    write_reg(ADDR_STATUS_ERRORS, 32'hFFFF_FFFF);
    overflow_expected = 0;
    expect_errors("STATUS_ERRORS after a clear");
    error_percent = 100;
    overflow_requests = 300;
    overflow_expected = 255;
    #(1us);
    stop_errors();
    expect_errors("STATUS_ERRORS saturated");
    write_reg(ADDR_STATUS_ERRORS, 32'h0);
    overflow_expected = 0;
    expect_errors("STATUS_ERRORS after a clear");

    if (ring_requests != accesses) begin
      $display("ERROR: %0d ring requests for %0d accesses", ring_requests, accesses);
      errors++;
    end

    $display("back-to-back reads of different registers");
    for (int i = 0; i < 20; i++) begin
      expect_reg(ADDR_ID, 32'h534C_4C53, "ID");
      expect_reg(ADDR_CONFIG, 32'(NUM_VC), "CONFIG");
      expect_reg(ADDR_TX_FIFO_LIMIT, 32'h1, "TX_FIFO_LIMIT");
    end

    $display("register-port reset in each phase of an access");
    for (int i = 0; i < 24; i++) begin
      access(1'b0, ADDR_REPLAY_TIMEOUT, 'x, old_timeout, done);
      delay_ps = int'($urandom_range(i * 10000 + 10000));
      fork
        access(1'b1, ADDR_REPLAY_TIMEOUT, 32'(i + 1), rdata, done);
        begin
          #(delay_ps * 1ps);
          rst_reg_n = 1'b0;
          #(60ns);
          rst_reg_n = 1'b1;
        end
      join
      access(1'b0, ADDR_REPLAY_TIMEOUT, 'x, new_timeout, done);
      if (!done || (new_timeout != old_timeout && new_timeout != 32'(i + 1))) begin
        $display("ERROR: REPLAY_TIMEOUT %h after an interrupted write of %h over %h", new_timeout, i + 1, old_timeout);
        errors++;
      end
    end

    $display("ring reset in each phase of an access");
    for (int i = 0; i < 24; i++) begin
      write_reg(ADDR_TX_FIFO_LIMIT, 32'h3);
      delay_ps = int'($urandom_range(i * 10000 + 10000));
      fork
        access(1'b0, (i % 2 == 0) ? ADDR_ID : ADDR_TX_FIFO_LIMIT, 'x, rdata, done);
        begin
          #(delay_ps * 1ps);
          rst_ring_n = 1'b0;
          #(100ns);
          rst_ring_n = 1'b1;
        end
      join
      if (!done || ((i % 2 == 0) ? rdata != 32'h534C_4C53 : (rdata != 32'h3 && rdata != 32'h8))) begin
        $display("ERROR: access across a ring reset returned %h", rdata);
        errors++;
      end
      expect_reg(ADDR_TX_FIFO_LIMIT, 32'h8, "TX_FIFO_LIMIT after a ring reset");
    end
    overflow_expected = 0;
    expect_errors("STATUS_ERRORS after a ring reset");

    $display("both resets together, then an access in the first cycle after");
    for (int i = 0; i < 8; i++) begin
      delay_ps = int'($urandom_range(60000));
      fork
        access(1'b1, ADDR_CONTROL, 32'h0, rdata, done);
        begin
          #(delay_ps * 1ps);
          rst_reg_n = 1'b0;
          rst_ring_n = 1'b0;
          #(100ns);
          rst_reg_n = 1'b1;
          rst_ring_n = 1'b1;
        end
      join
      expect_reset_values();
    end

    $display("average access %0d register clock cycles over %0d accesses", access_cycles / accesses, accesses);
    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("PASS reg_port_tb");
    end else begin
      $display("FAIL reg_port_tb");
    end
    $finish;
  end

endmodule
