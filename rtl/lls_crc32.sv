// Flit CRC-32

module lls_crc32 (
  input  logic         clk,
  input  logic [607:0] data,
  output logic [31:0]  crc
);

  localparam int WIDTH = 608;
  localparam int GROUPS = 8;
  localparam int GROUP_WIDTH = WIDTH / GROUPS;
  localparam logic [31:0] POLY = 32'h04C1_1DB7;

  // Run the bit-serial CRC on masks instead of bits. Row k lists the data
  // bits that feed crc[k], and bit WIDTH of the row is the constant that the
  // all-ones start value leaves in crc[k].
  function automatic logic [31:0][WIDTH:0] crc_matrix();
    logic [31:0][WIDTH:0] state;
    logic [WIDTH:0] feedback;
    for (int k = 0; k < 32; k++)
      state[k] = {1'b1, {WIDTH{1'b0}}};
    for (int i = WIDTH - 1; i >= 0; i--) begin
      feedback = state[31];
      feedback[i] = ~feedback[i];
      for (int k = 31; k > 0; k--)
        state[k] = POLY[k] ? (state[k-1] ^ feedback) : state[k-1];
      state[0] = feedback;
    end
    return state;
  endfunction

  localparam logic [31:0][WIDTH:0] MATRIX = crc_matrix();

  logic [31:0][GROUPS-1:0] partial_q;

  for (genvar k = 0; k < 32; k++) begin : g_bit

    // Register partial sums
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      always_ff @(posedge clk)
        partial_q[k][g] <= ^(data[g*GROUP_WIDTH +: GROUP_WIDTH] & MATRIX[k][g*GROUP_WIDTH +: GROUP_WIDTH]);
    end

    assign crc[k] = ^partial_q[k] ^ MATRIX[k][WIDTH];
  end

endmodule
