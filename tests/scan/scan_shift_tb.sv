// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 24;
  localparam int MAX_LENGTH = 1000;
  localparam int EXTRA_BITS = 64;
  localparam real SCAN_PERIOD = 10.0;

  logic clk_scan = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int chain_length [CHAINS];
  bit chain_invert [CHAINS];
  bit pattern [CHAINS][2*MAX_LENGTH+EXTRA_BITS];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int first_miss [CHAINS];

  sombor_lls dut (
    .clk_ring        (1'b0),
    .clk_phy_tx      (1'b0),
    .clk_phy_rx      (1'b0),
    .clk_reg         (1'b0),
    .clk_scan        (clk_scan),
    .rst_ring_n      (1'b1),
    .rst_phy_tx_n    (1'b1),
    .rst_phy_rx_n    (1'b1),
    .rst_reg_n       (1'b1),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .io_in           ('0),
    .io_out          (),
    .phy_rx_valid    (1'b0),
    .phy_rx_flit     ('0),
    .phy_tx_valid    (),
    .phy_tx_flit     (),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        ('0),
    .reg_wdata       ('0),
    .reg_ack         (),
    .reg_rdata       (),
    .ring_crd_credit (1'b0),
    .ring_crd_valid  (),
    .ring_crd_agent  (),
    .ring_crd_count  (),
    .ring_ej_valid   (1'b0),
    .ring_ej_msg     ('0),
    .ring_ej_vc      ('0),
    .ring_ej_credit  (),
    .ring_inj_credit ('0),
    .ring_inj_valid  (),
    .ring_inj_msg    (),
    .ring_inj_vc     (),
    .ring_upd_valid  (1'b0),
    .ring_upd_agent  ('0),
    .ring_upd_vc     ('0),
    .ring_upd_count  ('0),
    .ring_upd_credit ()
  );

  always #(SCAN_PERIOD / 2) clk_scan = ~clk_scan;

  // Read the traced chains
  task automatic read_chains();
    string file_name;
    string line;
    string first_flop;
    string last_flop;
    int file;
    int index;
    int length;
    int inversions;
    int found = 0;
    if (!$value$plusargs("chains=%s", file_name)) $fatal(1, "scan_shift: no +chains=FILE given");
    file = $fopen(file_name, "r");
    if (file == 0) $fatal(1, "scan_shift: cannot open %s", file_name);
    foreach (chain_length[chain]) chain_length[chain] = -1;
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %d %s %s", index, length, inversions, first_flop, last_flop) != 5) continue;
      if (index < 0 || index >= CHAINS || length < 1 || length > MAX_LENGTH) $fatal(1, "scan_shift: bad line in %s: %s", file_name, line);
      chain_length[index] = length;
      chain_invert[index] = inversions % 2;
      found++;
    end
    $fclose(file);
    foreach (chain_length[chain]) begin
      if (chain_length[chain] < 0) $fatal(1, "scan_shift: chain %0d is missing from %s", chain, file_name);
    end
    $display("scan_shift: read %0d chains from %s", found, file_name);
  endtask

  // Draw a pattern that differs between chains
  task automatic draw_patterns();
    int unsigned state;
    foreach (pattern[chain, bit_index]) begin
      if (bit_index == 0) state = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      pattern[chain][bit_index] = state[0];
    end
  endtask

  // Shift and compare
  // A bit driven before rising edge k leaves its chain after the edge
  // k + length - 1, so it is compared at the falling edge k + length.
  initial begin
    int cycles;
    int expected;
    int failed;
    read_chains();
    draw_patterns();
    cycles = 2 * MAX_LENGTH + EXTRA_BITS;
    foreach (mismatches[chain]) begin
      mismatches[chain] = 0;
      checked[chain] = 0;
      first_miss[chain] = -1;
    end
    $display("scan_shift: shifting %0d bits through every chain with scan_mode = 1 and scan_en = 1", cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_scan);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain]) begin
          expected = pattern[chain][cycle - chain_length[chain]] ^ chain_invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected[0]) begin
            mismatches[chain]++;
            if (first_miss[chain] < 0) first_miss[chain] = cycle;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 500 == 499) $display("scan_shift: %0d cycles shifted", cycle + 1);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && checked[chain] > chain_length[chain]) begin
        $display("scan_shift: chain %2d  length %4d  %s  %0d bits checked  pass",
                 chain, chain_length[chain], chain_invert[chain] ? "inverting    " : "non-inverting",
                 checked[chain]);
      end else begin
        $display("scan_shift: chain %2d  length %4d  %s  %0d of %0d bits wrong, first at cycle %0d  FAIL",
                 chain, chain_length[chain], chain_invert[chain] ? "inverting    " : "non-inverting",
                 mismatches[chain], checked[chain], first_miss[chain]);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("scan_shift: %0d of %0d chains failed", failed, CHAINS);
      $finish;
    end
    $display("PASS scan_shift_tb: %0d chains", CHAINS);
    $finish;
  end

endmodule
