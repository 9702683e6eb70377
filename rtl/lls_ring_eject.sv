// Ring eject and pool-update ports

module lls_ring_eject #(
  parameter int NUM_VC = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              ring_ej_valid,
  input  logic [3:0]        ring_ej_vc,
  input  logic [575:0]      ring_ej_msg,
  output logic [NUM_VC-1:0] ring_ej_credit,
  input  logic              ring_upd_valid,
  input  logic [8:0]        ring_upd_agent,
  input  logic [3:0]        ring_upd_vc,
  input  logic [7:0]        ring_upd_count,
  output logic              ring_upd_credit,
  output logic              ej_valid,
  output logic [2:0]        ej_vc,
  output logic [575:0]      ej_msg,
  output logic              upd_valid,
  output logic [8:0]        upd_agent,
  output logic [2:0]        upd_vc,
  output logic [7:0]        upd_count,
  input  logic [NUM_VC-1:0] ej_credit_return,
  input  logic              upd_credit_return,
  output logic              protocol_error,
  output logic              protocol_error_update
);

  logic ej_vc_legal;
  logic upd_vc_legal;

  assign ej_vc_legal = ring_ej_vc < 4'(NUM_VC);
  assign upd_vc_legal = !ring_upd_vc[3];

  // Edge registers with reset
  always_ff @(posedge clk) begin
    if (rst) begin
      ej_valid <= 1'b0;
      upd_valid <= 1'b0;
      ring_ej_credit <= '0;
      ring_upd_credit <= 1'b0;
      protocol_error <= 1'b0;
      protocol_error_update <= 1'b0;
    end else begin
      ej_valid <= ring_ej_valid && ej_vc_legal;
      upd_valid <= ring_upd_valid && upd_vc_legal;
      ring_ej_credit <= ej_credit_return;
      ring_upd_credit <= upd_credit_return;
      protocol_error <= ring_ej_valid && !ej_vc_legal;
      protocol_error_update <= ring_upd_valid && !upd_vc_legal;
    end
  end

  // Edge registers for data
  always_ff @(posedge clk) begin
    ej_vc <= ring_ej_vc[2:0];
    ej_msg <= ring_ej_msg;
    upd_agent <= ring_upd_agent;
    upd_vc <= ring_upd_vc[2:0];
    upd_count <= ring_upd_count;
  end

endmodule
