// Reset synchronizer

module lls_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_out
);

  logic rst_n_sync;

  lls_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_sync)
  );

  // Hold the reset off in scan mode so that it cannot disturb the shift
  assign rst_out = ~rst_n_sync & ~scan_mode;

endmodule
