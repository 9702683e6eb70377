// Flip-flop synchronizer

module lls_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] sync_stage_q;

  always_ff @(posedge clk) begin
    sync_stage_q <= {sync_stage_q[STAGES-2:0], d};
  end

  assign q = sync_stage_q[STAGES-1];

endmodule
