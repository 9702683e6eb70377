// Pass-through bus stages

module lls_passthru #(
  parameter int WIDTH = 544
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] io_in,
  output logic [WIDTH-1:0] io_out
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;
  logic [WIDTH-1:0] stage3_q;

  always_ff @(posedge clk) begin
    stage1_q <= io_in;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  assign io_out = stage3_q;

endmodule
