// Receive buffer unit test
`timescale 1ns/1ps
module lls_rx_buffer_tb #(
  parameter int NUM_VC = 8
);

  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic                msg_valid = 1'b0;
  logic [3:0]          msg_vc = '0;
  logic [575:0]        msg_data = '0;
  logic                link_enable = 1'b1;
  logic                link_restart = 1'b0;
  logic [NUM_VC*8-1:0] region_size;
  logic [NUM_VC*8-1:0] adv_limit;
  logic                rx_empty;
  logic                protocol_error;
  logic                ring_inj_valid;
  logic [3:0]          ring_inj_vc;
  logic [575:0]        ring_inj_msg;
  logic [NUM_VC-1:0]   ring_inj_credit = '0;

  always #0.3545 clk = !clk;

  lls_rx_buffer #(.NUM_VC(NUM_VC)) dut (
    .clk             (clk),
    .rst             (rst),
    .msg_valid       (msg_valid),
    .msg_vc          (msg_vc),
    .msg_data        (msg_data),
    .link_enable     (link_enable),
    .link_restart    (link_restart),
    .region_size     (region_size),
    .adv_limit       (adv_limit),
    .rx_empty        (rx_empty),
    .protocol_error  (protocol_error),
    .ring_inj_valid  (ring_inj_valid),
    .ring_inj_vc     (ring_inj_vc),
    .ring_inj_msg    (ring_inj_msg),
    .ring_inj_credit (ring_inj_credit)
  );

  // Keep this array at 8, because the simulator shares the storage of queues in an array of 3.
  logic [575:0] expected [8][$];
  logic [7:0]   started [NUM_VC];
  int           owed [NUM_VC];
  int           credit_percent [NUM_VC];
  int           injected [NUM_VC];
  int           errors = 0;
  int           protocol_errors = 0;
  int           serial = 0;

  function automatic logic [575:0] new_message(input int vc);
    logic [575:0] data;
    for (int w = 0; w < 18; w++) data[32*w +: 32] = $urandom;
    data[31:0] = serial;
    data[39:32] = 8'(vc);
    serial++;
    return data;
  endfunction

  function automatic logic [7:0] size_of(input int vc);
    return region_size[8*vc +: 8];
  endfunction

  // Check every injected message against its VC's queue
  always @(posedge clk) begin
    int vc;
    vc = int'(ring_inj_vc);
    if (!rst && ring_inj_valid) begin
      if (vc >= NUM_VC || expected[vc].size() == 0) begin
        $display("FAIL: unexpected inject on vc %0d", vc);
        errors++;
      end else begin
        if (ring_inj_msg !== expected[vc][0]) begin
          $display("FAIL: vc %0d got message %0d, expected %0d", vc, ring_inj_msg[31:0], expected[vc][0][31:0]);
          errors++;
        end
        void'(expected[vc].pop_front());
        injected[vc]++;
        owed[vc]++;
      end
    end
    if (!rst && protocol_error) protocol_errors++;
  end

  // Ring stop: two initial inject credits a VC, one back for each message taken
  always @(negedge clk) begin
    for (int v = 0; v < NUM_VC; v++) begin
      if (!rst && owed[v] > 0 && $urandom_range(99) < credit_percent[v]) begin
        owed[v]--;
        ring_inj_credit[v] <= 1'b1;
      end else begin
        ring_inj_credit[v] <= 1'b0;
      end
    end
  end

  // Remote sender, which keeps to the advertised limits
  task automatic traffic(input int cycles, input int load_percent, input int vc_max);
    for (int n = 0; n < cycles; n++) begin
      int vc;
      @(negedge clk);
      msg_valid = 1'b0;
      vc = $urandom_range(vc_max);
      if ($urandom_range(99) < load_percent && 8'(adv_limit[8*vc +: 8] - started[vc]) != 8'd0) begin
        msg_valid = 1'b1;
        msg_vc = 4'(vc);
        msg_data = new_message(vc);
        expected[vc].push_back(msg_data);
        started[vc]++;
      end
    end
    @(negedge clk);
    msg_valid = 1'b0;
  endtask

  task automatic restart();
    @(negedge clk);
    link_restart = 1'b1;
    for (int v = 0; v < NUM_VC; v++) started[v] = 8'd0;
    @(negedge clk);
    link_restart = 1'b0;
  endtask

  task automatic drain(input string phase);
    int left = 0;
    for (int v = 0; v < NUM_VC; v++) credit_percent[v] = 100;
    repeat (400) @(negedge clk);
    for (int v = 0; v < NUM_VC; v++) begin
      left += expected[v].size();
      if (8'(adv_limit[8*v +: 8] - started[v]) != size_of(v)) begin
        $display("FAIL: %s vc %0d limit %0d started %0d size %0d", phase, v, adv_limit[8*v +: 8], started[v], size_of(v));
        errors++;
      end
    end
    if (left != 0) begin
      $display("FAIL: %s left %0d messages behind", phase, left);
      errors++;
    end
    if (!rx_empty) begin
      $display("FAIL: %s buffer not empty", phase);
      errors++;
    end
    $display("%s: drained, %0d errors so far", phase, errors);
  endtask

  initial begin
    int injected_before [NUM_VC];
    int others;

    for (int v = 0; v < NUM_VC; v++) begin
      region_size[8*v +: 8] = 8'(128 / NUM_VC);
      owed[v] = 2;
      credit_percent[v] = 100;
      injected[v] = 0;
      started[v] = 8'd0;
    end
    repeat (5) @(negedge clk);
    rst = 1'b0;
    restart();

    // Full load on every VC
    $display("full load, NUM_VC %0d", NUM_VC);
    traffic(4000, 100, NUM_VC - 1);
    drain("full load");

    // Withhold VC 0 inject credits, the others keep flowing
    $display("vc 0 held back");
    credit_percent[0] = 0;
    for (int v = 0; v < NUM_VC; v++) injected_before[v] = injected[v];
    traffic(2000, 90, NUM_VC - 1);
    others = 0;
    for (int v = 1; v < NUM_VC; v++) others += injected[v] - injected_before[v];
    if (injected[0] - injected_before[0] > 2 || others < 1000) begin
      $display("FAIL: vc 0 injected %0d, others %0d", injected[0] - injected_before[0], others);
      errors++;
    end
    drain("vc 0 held back");

    // Overfill one region and use a VC beyond NUM_VC
    $display("overflow and bad vc");
    credit_percent[0] = 0;
    for (int n = 0; n < 2; n++) begin
      @(negedge clk);
      msg_valid = 1'b1;
      msg_vc = 4'd0;
      msg_data = new_message(0);
      expected[0].push_back(msg_data);
    end
    @(negedge clk);
    msg_valid = 1'b0;
    repeat (10) @(negedge clk);
    protocol_errors = 0;
    for (int n = 0; n < 128 / NUM_VC + 3; n++) begin
      @(negedge clk);
      msg_valid = 1'b1;
      msg_vc = 4'd0;
      msg_data = new_message(0);
      if (n < 128 / NUM_VC) expected[0].push_back(msg_data);
    end
    @(negedge clk);
    msg_vc = 4'(NUM_VC);
    msg_data = new_message(NUM_VC);
    @(negedge clk);
    msg_valid = 1'b0;
    repeat (4) @(negedge clk);
    if (protocol_errors != 4) begin
      $display("FAIL: %0d protocol errors, expected 4", protocol_errors);
      errors++;
    end
    repeat (400) @(negedge clk);
    restart();
    drain("overflow");

    // New region sizes while disabled and empty
    $display("resize regions");
    link_enable = 1'b0;
    @(negedge clk);
    region_size[7:0] = 8'(128 - 2 * (NUM_VC - 1));
    for (int v = 1; v < NUM_VC; v++) region_size[8*v +: 8] = 8'd2;
    repeat (12) @(negedge clk);
    link_enable = 1'b1;
    restart();
    traffic(3000, 100, NUM_VC - 1);
    drain("resized");

    // Reset in mid-traffic, then a write in the first cycle after it
    $display("reset in mid-traffic");
    fork
      traffic(200, 100, NUM_VC - 1);
      begin
        repeat (100) @(negedge clk);
        rst = 1'b1;
      end
    join
    rst = 1'b1;
    repeat (3) @(negedge clk);
    for (int v = 0; v < NUM_VC; v++) begin
      region_size[8*v +: 8] = 8'(128 / NUM_VC);
      expected[v].delete();
      owed[v] = 2;
    end
    @(negedge clk);
    rst = 1'b0;
    restart();
    traffic(1000, 100, NUM_VC - 1);
    drain("after reset");

    if (errors == 0) $display("PASS lls_rx_buffer_tb NUM_VC=%0d", NUM_VC);
    else $display("FAIL lls_rx_buffer_tb NUM_VC=%0d: %0d errors", NUM_VC, errors);
    $finish;
  end

endmodule
