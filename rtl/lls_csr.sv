// Control and status registers

module lls_csr #(
  parameter int NUM_VC = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                req_valid,
  input  logic                req_write,
  input  logic [15:0]         req_addr,
  input  logic [31:0]         req_wdata,
  output logic [31:0]         rsp_rdata,
  output logic                link_enable,
  output logic [3:0]          tx_fifo_limit,
  output logic [15:0]         replay_timeout,
  output logic [NUM_VC*8-1:0] region_size,
  input  logic                link_run,
  input  logic                replay_active,
  input  logic                rx_empty,
  input  logic                crc_error,
  input  logic [7:0]          protocol_errors,
  input  logic                replay_start,
  input  logic [1:0]          rx_overflow_gray
);

  localparam logic [31:0] BLOCK_ID = 32'h534C_4C53;
  localparam logic [7:0] REGION_RESET = 8'(128 / NUM_VC);
  localparam logic [8:0] REGION_TOTAL_RESET = 9'(NUM_VC * (128 / NUM_VC));

  localparam logic [13:0] WORD_ID = 14'h0;
  localparam logic [13:0] WORD_CONFIG = 14'h1;
  localparam logic [13:0] WORD_CONTROL = 14'h2;
  localparam logic [13:0] WORD_TX_FIFO_LIMIT = 14'h3;
  localparam logic [13:0] WORD_REPLAY_TIMEOUT = 14'h4;
  localparam logic [13:0] WORD_STATUS = 14'h5;
  localparam logic [13:0] WORD_STATUS_ERRORS = 14'h6;
  localparam logic [13:0] WORD_REGION = 14'h8;

  logic [13:0]             word;
  logic                    region_hit;
  logic [2:0]              region_vc;
  logic                    access_write;
  logic [31:0]             read_data;

  logic                    link_enable_q;
  logic [7:0]              link_hold_q;
  logic [3:0]              tx_fifo_limit_q;
  logic [15:0]             replay_timeout_q;

  logic                    write_control_q;
  logic                    write_limit_q;
  logic                    write_timeout_q;
  logic                    write_errors_q;
  logic                    write_region_q;
  logic [2:0]              write_vc_q;
  logic [15:0]             write_data_q;

  logic [NUM_VC-1:0][7:0]  region_size_q;
  logic [8:0]              region_total_q;
  logic [7:0]              region_old;
  logic                    region_commit_q;
  logic [8:0]              region_others_q;
  logic [8:0]              region_new_total;
  logic                    region_accept;

  logic [7:0]              crc_count_q;
  logic [7:0]              protocol_count_q;
  logic [7:0]              overflow_count_q;
  logic [7:0]              replay_count_q;
  logic [3:0]              protocol_edge_q;
  logic [1:0]              protocol_far_q;
  logic [3:0]              protocol_edge_late_q;
  logic [1:0]              protocol_far_late_q;
  logic [3:0]              protocol_new_q;
  logic [3:0]              protocol_low_q;
  logic [3:0]              protocol_high_q;
  logic                    protocol_carry_q;
  logic                    protocol_full_q;
  logic [4:0]              protocol_low_sum;
  logic [4:0]              protocol_high_sum;
  logic [7:0]              protocol_shown_q;
  logic [1:0]              overflow_gray_sync;
  logic [1:0]              overflow_gray_prev_q;
  logic [1:0]              overflow_new;
  logic [8:0]              overflow_sum;

  // Hold the link off for 142 ring cycles after the bit is set again
  // A clear and set shorter than the link's round trip would let flits of the
  // old session reach the new one; 142 cycles are the 100 ns of the ring reset.
  assign link_enable = link_enable_q && link_hold_q == 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_hold_q <= 8'd0;
    end else if (!link_enable_q) begin
      link_hold_q <= 8'd142;
    end else if (link_hold_q != 8'd0) begin
      link_hold_q <= link_hold_q - 8'd1;
    end
  end
  assign tx_fifo_limit = tx_fifo_limit_q;
  assign replay_timeout = replay_timeout_q;
  assign region_size = region_size_q;

  // Decode the word address
  assign word = req_addr[15:2];
  assign region_vc = req_addr[4:2];
  assign region_hit = (word[13:3] == WORD_REGION[13:3]) && (32'(region_vc) < NUM_VC);
  assign access_write = req_valid & req_write;

  // Select the read data
  always_comb begin
    read_data = '0;
    case (word)
      WORD_ID: read_data = BLOCK_ID;
      WORD_CONFIG: read_data = 32'(NUM_VC);
      WORD_CONTROL: read_data = {31'd0, link_enable_q};
      WORD_TX_FIFO_LIMIT: read_data = {28'd0, tx_fifo_limit_q};
      WORD_REPLAY_TIMEOUT: read_data = {16'd0, replay_timeout_q};
      WORD_STATUS: read_data = {29'd0, rx_empty, replay_active, link_run};
      WORD_STATUS_ERRORS: read_data = {replay_count_q, overflow_count_q, protocol_count_q, crc_count_q};
      default: read_data = '0;
    endcase
    for (int v = 0; v < NUM_VC; v++) begin
      if (region_hit && region_vc == 3'(v)) begin
        read_data = {24'd0, region_size_q[v]};
      end
    end
  end

  // Return the read data a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_rdata <= '0;
    end else if (req_valid) begin
      rsp_rdata <= read_data;
    end
  end

  // Register the write decode
  always_ff @(posedge clk) begin
    if (rst) begin
      write_control_q <= 1'b0;
      write_limit_q <= 1'b0;
      write_timeout_q <= 1'b0;
      write_errors_q <= 1'b0;
      write_region_q <= 1'b0;
    end else begin
      write_control_q <= access_write && word == WORD_CONTROL;
      write_limit_q <= access_write && word == WORD_TX_FIFO_LIMIT;
      write_timeout_q <= access_write && word == WORD_REPLAY_TIMEOUT;
      write_errors_q <= access_write && word == WORD_STATUS_ERRORS;
      write_region_q <= access_write && region_hit;
    end
    if (req_valid) begin
      write_vc_q <= region_vc;
      write_data_q <= req_wdata[15:0];
    end
  end

  // Write the control registers, ignoring values out of range
  always_ff @(posedge clk) begin
    if (rst) begin
      link_enable_q <= 1'b1;
      tx_fifo_limit_q <= 4'd8;
      replay_timeout_q <= 16'h0400;
    end else begin
      if (write_control_q) begin
        link_enable_q <= write_data_q[0];
      end
      if (write_limit_q && write_data_q[3:0] >= 4'd1 && write_data_q[3:0] <= 4'd8) begin
        tx_fifo_limit_q <= write_data_q[3:0];
      end
      if (write_timeout_q && write_data_q[15:0] != 16'd0) begin
        replay_timeout_q <= write_data_q[15:0];
      end
    end
  end

  // Check a region write against the other regions' total
  // The check takes two cycles after the decode, which is far less than the handshake's
  // spacing between requests.
  always_comb begin
    region_old = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (write_vc_q == 3'(v)) begin
        region_old = region_size_q[v];
      end
    end
  end

  assign region_new_total = region_others_q + {1'b0, write_data_q[7:0]};
  assign region_accept = region_commit_q && !link_enable_q && rx_empty && write_data_q[7:0] != 8'd0 && region_new_total <= 9'd128;

  always_ff @(posedge clk) begin
    if (rst) begin
      region_commit_q <= 1'b0;
      region_total_q <= REGION_TOTAL_RESET;
      for (int v = 0; v < NUM_VC; v++) begin
        region_size_q[v] <= REGION_RESET;
      end
    end else begin
      region_commit_q <= write_region_q;
      if (region_accept) begin
        region_total_q <= region_new_total;
      end
      for (int v = 0; v < NUM_VC; v++) begin
        if (region_accept && write_vc_q == 3'(v)) begin
          region_size_q[v] <= write_data_q[7:0];
        end
      end
    end
    region_others_q <= region_total_q - {1'b0, region_old};
  end

  // Synchronize the receive overflow count
  lls_sync #(.WIDTH(2)) u_overflow_sync (
    .clk (clk),
    .d   (rx_overflow_gray),
    .q   (overflow_gray_sync)
  );

  always_ff @(posedge clk) begin
    overflow_gray_prev_q <= overflow_gray_sync;
  end

  // Count the Gray steps since the last sample, which covers up to three overflows
  assign overflow_new = {overflow_gray_sync[1], ^overflow_gray_sync} - {overflow_gray_prev_q[1], ^overflow_gray_prev_q};
  assign overflow_sum = {1'b0, overflow_count_q} + {7'd0, overflow_new};

  // Add up the protocol errors of a cycle
  // The sources lie far apart and far from this block, so the sum is
  // pipelined. The edge units' six bits are added in two groups of three
  // near them, the other two bits near their units, and the three partial
  // sums are copied beside the running total and added there.
  always_ff @(posedge clk) begin
    protocol_edge_q[1:0] <= 2'(protocol_errors[2]) + 2'(protocol_errors[3]) + 2'(protocol_errors[4]);
    protocol_edge_q[3:2] <= 2'(protocol_errors[5]) + 2'(protocol_errors[6]) + 2'(protocol_errors[7]);
    protocol_far_q <= 2'(protocol_errors[0]) + 2'(protocol_errors[1]);
    protocol_edge_late_q <= protocol_edge_q;
    protocol_far_late_q <= protocol_far_q;
    protocol_new_q <= 4'(protocol_edge_late_q[1:0]) + 4'(protocol_edge_late_q[3:2]) + 4'(protocol_far_late_q);
  end

  // Keep the running total as two nibbles with a carry between them
  // The total is 16 * (high + carry) + low, so each nibble adds in a cycle
  // of its own. It is full from the first carry out of the high nibble.
  assign protocol_low_sum = {1'b0, protocol_low_q} + {1'b0, protocol_new_q};
  assign protocol_high_sum = {1'b0, protocol_high_q} + {4'd0, protocol_carry_q};

  always_ff @(posedge clk) begin
    if (rst || write_errors_q) begin
      protocol_low_q <= '0;
      protocol_high_q <= '0;
      protocol_carry_q <= 1'b0;
      protocol_full_q <= 1'b0;
    end else begin
      protocol_low_q <= protocol_low_sum[3:0];
      protocol_high_q <= protocol_high_sum[3:0];
      protocol_carry_q <= protocol_low_sum[4];
      protocol_full_q <= protocol_full_q || protocol_high_sum[4];
    end
  end

  // Saturate the total at 255, and copy it into the register
  // A clear wins over the errors that reach the total in the cycle of the
  // write, and the register shows it two cycles later.
  always_ff @(posedge clk) begin
    protocol_shown_q <= (protocol_full_q || protocol_high_sum[4]) ? 8'hFF : {protocol_high_sum[3:0], protocol_low_q};
    protocol_count_q <= protocol_shown_q;
  end

  // Count errors with saturation, where a clear wins over a count
  always_ff @(posedge clk) begin
    if (rst || write_errors_q) begin
      crc_count_q <= '0;
      overflow_count_q <= '0;
      replay_count_q <= '0;
    end else begin
      if (crc_error && crc_count_q != 8'hFF) begin
        crc_count_q <= crc_count_q + 8'd1;
      end
      if (replay_start && replay_count_q != 8'hFF) begin
        replay_count_q <= replay_count_q + 8'd1;
      end
      overflow_count_q <= overflow_sum[8] ? 8'hFF : overflow_sum[7:0];
    end
  end

endmodule
