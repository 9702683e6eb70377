// CRC-32 and replay SRAM unit test

module lls_crc32_tb;

  logic         clk = 1'b0;
  logic [607:0] data;
  logic [607:0] data_q;
  logic [31:0]  crc;
  int           errors = 0;

  lls_crc32 dut (.clk(clk), .data(data), .crc(crc));

  always #5 clk = !clk;

  function automatic logic [31:0] serial_crc(input logic [607:0] flit);
    logic [31:0] value;
    value = 32'hFFFF_FFFF;
    for (int i = 607; i >= 0; i--)
      value = {value[30:0], 1'b0} ^ ((value[31] ^ flit[i]) ? 32'h04C1_1DB7 : 32'h0);
    return value;
  endfunction

  // Single-port SRAM wrapper
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;

  lls_sram_256x128 u_ram (.clk(clk), .enable(ram_enable), .write(ram_write), .addr(ram_addr), .wdata(ram_wdata), .rdata(ram_rdata));

  task automatic ram_access(input logic write, input logic [7:0] addr, input logic [127:0] wdata);
    ram_enable = 1'b1;
    ram_write = write;
    ram_addr = addr;
    ram_wdata = wdata;
    @(posedge clk);
    #1;
    ram_enable = 1'b0;
  endtask

  initial begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    data = '0;

    // Check fixed patterns and random flits
    $display("crc32: comparing with the bit-serial reference");
    for (int n = 0; n < 2000; n++) begin
      if (n == 0)
        data = '0;
      else if (n == 1)
        data = '1;
      else if (n < 610)
        data = 608'(1) << (n - 2);
      else
        for (int w = 0; w < 19; w++)
          data[32*w +: 32] = $urandom;
      @(posedge clk);
      data_q = data;
      #1;
      if (crc !== serial_crc(data_q)) begin
        errors++;
        if (errors < 5)
          $display("crc32: mismatch at vector %0d: got %08x, expected %08x", n, crc, serial_crc(data_q));
      end
    end
    $display("crc32: 2000 vectors done, %0d errors", errors);

    // Check registered read and read during write
    $display("sram: write, read back, read during write");
    ram_access(1'b1, 8'd7, {4{32'h1111_2222}});
    ram_access(1'b1, 8'd9, {4{32'h3333_4444}});
    ram_access(1'b0, 8'd7, '0);
    if (ram_rdata !== {4{32'h1111_2222}}) begin
      errors++;
      $display("sram: read of 7 gave %h", ram_rdata);
    end
    @(posedge clk);
    #1;
    if (ram_rdata !== {4{32'h1111_2222}}) begin
      errors++;
      $display("sram: read data not held");
    end
    ram_access(1'b1, 8'd9, {4{32'h5555_6666}});
    if (ram_rdata !== {4{32'h3333_4444}}) begin
      errors++;
      $display("sram: read during write gave %h, expected the old word", ram_rdata);
    end
    ram_access(1'b0, 8'd9, '0);
    if (ram_rdata !== {4{32'h5555_6666}}) begin
      errors++;
      $display("sram: read after write gave %h", ram_rdata);
    end

    if (errors == 0)
      $display("PASS lls_crc32_tb");
    else
      $display("FAIL lls_crc32_tb: %0d errors", errors);
    $finish;
  end

endmodule
