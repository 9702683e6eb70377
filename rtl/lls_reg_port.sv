// Register port handshake

module lls_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst,
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic [31:0] rsp_rdata
);

  logic        request_q;
  logic        ack_sync;
  logic        request_sync;
  logic        ack_q;
  logic        rsp_pending_q;
  logic        start;
  logic [31:0] rdata_hold_q;
  logic        command_write_q;
  logic [15:0] command_addr_q;
  logic [31:0] command_wdata_q;

  lls_sync u_ack_sync (
    .clk (reg_clk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  lls_sync u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_sync)
  );

  // Raise the request only once the previous acknowledge has fallen
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request_q <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (request_q) begin
        request_q <= reg_req;
      end else begin
        request_q <= reg_req & ~ack_sync;
      end
      reg_ack <= reg_req & request_q & ack_sync;
      if (request_q & ack_sync & ~reg_ack) begin
        reg_rdata <= rdata_hold_q;
      end
    end
  end

  // Register the command as the request rises
  // The ring domain samples these registers, never the ports, so the
  // crossing starts at a clk_reg register and the port keeps its own budget.
  always_ff @(posedge reg_clk) begin
    if (!request_q & reg_req & ~ack_sync) begin
      command_write_q <= reg_write;
      command_addr_q <= reg_addr;
      command_wdata_q <= reg_wdata;
    end
  end

  // Take the held command into the ring domain
  assign start = request_sync & ~ack_q & ~req_valid & ~rsp_pending_q;

  always_ff @(posedge clk) begin
    if (start) begin
      req_write <= command_write_q;
      req_addr <= command_addr_q;
      req_wdata <= command_wdata_q;
    end
  end

  // Acknowledge only a request that is still raised when the access completes
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      rsp_pending_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      req_valid <= start;
      rsp_pending_q <= req_valid;
      if (rsp_pending_q) begin
        ack_q <= request_sync;
      end else if (!request_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Hold the read data while the acknowledge crosses
  always_ff @(posedge clk) begin
    if (rsp_pending_q) begin
      rdata_hold_q <= rsp_rdata;
    end
  end

endmodule
