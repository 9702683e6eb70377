// Control outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

  localparam int NUM_VC = 4;
  localparam int CYCLES_AFTER_RESET = 400;

  logic clk_ring = 1'b0;
  logic clk_phy_tx = 1'b0;
  logic clk_phy_rx = 1'b0;
  logic clk_reg = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_phy_tx_n = 1'b0;
  logic rst_phy_rx_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic               phy_tx_valid;
  logic [639:0]       phy_tx_flit;
  logic [NUM_VC-1:0]  ring_ej_credit;
  logic               ring_inj_valid;
  logic [3:0]         ring_inj_vc;
  logic [575:0]       ring_inj_msg;
  logic               ring_crd_valid;
  logic [8:0]         ring_crd_agent;
  logic [63:0]        ring_crd_count;
  logic               ring_upd_credit;
  logic [543:0]       io_out;
  logic               reg_ack;
  logic [31:0]        reg_rdata;
  logic [23:0]        scan_out;

  // Take the ring period of the grade
  real ring_period_ns;
  initial begin
    if (!$value$plusargs("period_ns=%f", ring_period_ns)) begin
      $display("xcheck: FAIL, no +period_ns given for the ring clock");
      $fatal(1);
    end
  end

  initial begin
    #0.001;
    forever #(ring_period_ns / 2.0) clk_ring = !clk_ring;
  end
  always #0.5 clk_phy_tx = !clk_phy_tx;
  always #0.49985 clk_phy_rx = !clk_phy_rx;
  always #5 clk_reg = !clk_reg;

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
    .phy_rx_valid    (1'b0),
    .phy_rx_flit     ('0),
    .ring_ej_valid   (1'b0),
    .ring_ej_vc      (4'd0),
    .ring_ej_msg     ('0),
    .ring_ej_credit  (ring_ej_credit),
    .ring_inj_valid  (ring_inj_valid),
    .ring_inj_vc     (ring_inj_vc),
    .ring_inj_msg    (ring_inj_msg),
    .ring_inj_credit ('0),
    .ring_crd_valid  (ring_crd_valid),
    .ring_crd_agent  (ring_crd_agent),
    .ring_crd_count  (ring_crd_count),
    .ring_crd_credit (1'b0),
    .ring_upd_valid  (1'b0),
    .ring_upd_agent  (9'd0),
    .ring_upd_vc     (4'd0),
    .ring_upd_count  (8'd0),
    .ring_upd_credit (ring_upd_credit),
    .io_in           ('0),
    .io_out          (io_out),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        (16'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (24'd0),
    .scan_out        (scan_out)
  );

  // Collect the control outputs
  wire [NUM_VC+4:0] control = {phy_tx_valid, ring_ej_credit, ring_inj_valid, ring_crd_valid, ring_upd_credit, reg_ack};

  int unknown_cycles = 0;

  initial begin
    $display("xcheck: ring clock %0.3f ns, holding every reset for 200 ns", ring_period_ns);
    #200;
    // Leave the ring reset unknown to show that the check can fail
    if ($test$plusargs("unknown_reset")) begin
      $display("xcheck: ring reset left unknown on purpose");
      rst_ring_n = 1'bx;
    end else begin
      rst_ring_n = 1'b1;
    end
    rst_phy_tx_n = 1'b1;
    rst_phy_rx_n = 1'b1;
    rst_reg_n = 1'b1;
    $display("xcheck: resets released, watching %0d ring cycles", CYCLES_AFTER_RESET);
    repeat (CYCLES_AFTER_RESET) begin
      @(posedge clk_ring);
      #0.1;
      if ($isunknown(control)) begin
        unknown_cycles++;
        if (unknown_cycles <= 5) begin
          $display("xcheck: unknown control output at %t: %b", $realtime, control);
        end
      end
    end
    if (unknown_cycles != 0) begin
      $display("xcheck: FAIL, %0d cycles with an unknown control output", unknown_cycles);
      $fatal(1);
    end
    $display("PASS xcheck_tb");
    $finish;
  end

  // Report the outputs once while the resets are still held
  initial begin
    #150;
    if ($isunknown(control)) begin
      $display("xcheck: note, control outputs unknown during reset: %b", control);
    end
  end

endmodule
