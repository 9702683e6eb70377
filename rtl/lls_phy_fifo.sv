// Two-clock flit FIFO

module lls_phy_fifo (
  input  logic         wr_clk,
  input  logic         wr_rst,
  input  logic         wr_valid,
  input  logic [639:0] wr_data,
  output logic         wr_ready,
  output logic [6:0]   wr_count,
  output logic         wr_streaming,
  input  logic         rd_clk,
  input  logic         rd_rst,
  input  logic         rd_ready,
  output logic         rd_valid,
  output logic [639:0] rd_data
);

  function automatic logic [6:0] bin_to_gray(logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] gray_to_bin(logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int i = 5; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic       wr_far_rst;
  logic       wr_far_active;
  logic [6:0] wr_far_gray;
  logic       wr_reset;
  logic       wr_active_q;
  logic       wr_push;
  logic [6:0] wr_ptr_q;
  logic [6:0] wr_ptr_next;
  logic [6:0] wr_ptr_step;
  logic [6:0] wr_count_hold;
  logic [6:0] wr_count_step;
  logic [6:0] wr_gray_q;
  logic [6:0] wr_seen_ptr;
  logic [6:0] wr_count_q;
  logic [6:0] wr_far_gray_q;
  logic       wr_read_seen_q;
  logic       wr_streaming_q;

  logic       rd_far_rst;
  logic       rd_far_active;
  logic [6:0] rd_far_gray;
  logic       rd_reset;
  logic       rd_active_q;
  logic       rd_fetch;
  logic       rd_valid_q;
  logic [6:0] rd_ptr_q;
  logic [6:0] rd_ptr_next;
  logic [6:0] rd_gray_q;

  // Cross the read-side state
  lls_sync #(.WIDTH(9)) u_wr_sync (
    .clk (wr_clk),
    .d   ({rd_rst, rd_active_q, rd_gray_q}),
    .q   ({wr_far_rst, wr_far_active, wr_far_gray})
  );

  // Cross the write-side state
  lls_sync #(.WIDTH(9)) u_rd_sync (
    .clk (rd_clk),
    .d   ({wr_rst, wr_active_q, wr_gray_q}),
    .q   ({rd_far_rst, rd_far_active, rd_far_gray})
  );

  // Track the write pointer and occupancy
  // The count uses a read pointer that lags by the synchronizer, so it can only overstate
  // the occupancy.
  assign wr_reset = wr_rst | wr_far_rst;
  assign wr_ready = wr_active_q & wr_far_active & ~wr_reset & ~wr_count_q[6];
  assign wr_push = wr_valid & wr_ready;
  assign wr_ptr_step = wr_ptr_q + 7'd1;
  assign wr_ptr_next = wr_push ? wr_ptr_step : wr_ptr_q;
  assign wr_count = wr_count_q;

  // Precompute both counts so the late push only selects between them
  // The read pointer is decoded straight from the synchronizer, so the count lags
  // the reads by the synchronizer alone.
  assign wr_seen_ptr = gray_to_bin(wr_far_gray);
  assign wr_count_hold = wr_ptr_q - wr_seen_ptr;
  assign wr_count_step = wr_ptr_step - wr_seen_ptr;

  always_ff @(posedge wr_clk) begin
    wr_active_q <= ~wr_reset;
    if (wr_reset) begin
      wr_ptr_q <= '0;
      wr_gray_q <= '0;
      wr_count_q <= '0;
    end else begin
      wr_ptr_q <= wr_ptr_next;
      wr_gray_q <= wr_push ? bin_to_gray(wr_ptr_step) : wr_gray_q;
      wr_count_q <= wr_push ? wr_count_step : wr_count_hold;
    end
  end

  // Flag reads seen in either of the last two cycles
  // The PHY reads every 1.41 ring cycles while it has a flit, so a stream
  // never leaves two cycles without a read.
  assign wr_streaming = wr_streaming_q;

  always_ff @(posedge wr_clk) begin
    wr_far_gray_q <= wr_far_gray;
    if (wr_reset) begin
      wr_read_seen_q <= 1'b0;
      wr_streaming_q <= 1'b0;
    end else begin
      wr_read_seen_q <= wr_far_gray != wr_far_gray_q;
      wr_streaming_q <= (wr_far_gray != wr_far_gray_q) || wr_read_seen_q;
    end
  end

  // Prefetch the head flit
  // The register files' read registers hold the head flit, so a fetch is issued whenever that
  // flit is absent or being popped. The FIFO therefore holds 64 flits plus the head.
  assign rd_reset = rd_rst | rd_far_rst;
  assign rd_valid = rd_valid_q & ~rd_reset;
  assign rd_fetch = rd_active_q & rd_far_active & ~rd_reset & (rd_gray_q != rd_far_gray) & (~rd_valid_q | rd_ready);
  assign rd_ptr_next = rd_ptr_q + 7'd1;

  always_ff @(posedge rd_clk) begin
    rd_active_q <= ~rd_reset;
    if (rd_reset) begin
      rd_ptr_q <= '0;
      rd_gray_q <= '0;
      rd_valid_q <= 1'b0;
    end else begin
      if (rd_fetch) begin
        rd_ptr_q <= rd_ptr_next;
        rd_gray_q <= bin_to_gray(rd_ptr_next);
      end
      rd_valid_q <= rd_fetch | (rd_valid_q & ~rd_ready);
    end
  end

  // Store ten 64-bit columns
  lls_rf_64x64 u_mem_c0 (
    .wr_clk, .wr_en(wr_push), .wr_addr(wr_ptr_q[5:0]), .wr_data(wr_data[63:0]),
    .rd_clk, .rd_en(rd_fetch), .rd_addr(rd_ptr_q[5:0]), .rd_data(rd_data[63:0])
  );

  lls_rf_64x64 u_mem_c1 (
    .wr_clk, .wr_en(wr_push), .wr_addr(wr_ptr_q[5:0]), .wr_data(wr_data[127:64]),
    .rd_clk, .rd_en(rd_fetch), .rd_addr(rd_ptr_q[5:0]), .rd_data(rd_data[127:64])
  );

  lls_rf_64x64 u_mem_c2 (
    .wr_clk, .wr_en(wr_push), .wr_addr(wr_ptr_q[5:0]), .wr_data(wr_data[191:128]),
    .rd_clk, .rd_en(rd_fetch), .rd_addr(rd_ptr_q[5:0]), .rd_data(rd_data[191:128])
  );

  lls_rf_64x64 u_mem_c3 (
    .wr_clk, .wr_en(wr_push), .wr_addr(wr_ptr_q[5:0]), .wr_data(wr_data[255:192]),
    .rd_clk, .rd_en(rd_fetch), .rd_addr(rd_ptr_q[5:0]), .rd_data(rd_data[255:192])
  );

  lls_rf_64x64 u_mem_c4 (
    .wr_clk, .wr_en(wr_push), .wr_addr(wr_ptr_q[5:0]), .wr_data(wr_data[319:256]),
    .rd_clk, .rd_en(rd_fetch), .rd_addr(rd_ptr_q[5:0]), .rd_data(rd_data[319:256])
  );

  lls_rf_64x64 u_mem_c5 (
    .wr_clk, .wr_en(wr_push), .wr_addr(wr_ptr_q[5:0]), .wr_data(wr_data[383:320]),
    .rd_clk, .rd_en(rd_fetch), .rd_addr(rd_ptr_q[5:0]), .rd_data(rd_data[383:320])
  );

  lls_rf_64x64 u_mem_c6 (
    .wr_clk, .wr_en(wr_push), .wr_addr(wr_ptr_q[5:0]), .wr_data(wr_data[447:384]),
    .rd_clk, .rd_en(rd_fetch), .rd_addr(rd_ptr_q[5:0]), .rd_data(rd_data[447:384])
  );

  lls_rf_64x64 u_mem_c7 (
    .wr_clk, .wr_en(wr_push), .wr_addr(wr_ptr_q[5:0]), .wr_data(wr_data[511:448]),
    .rd_clk, .rd_en(rd_fetch), .rd_addr(rd_ptr_q[5:0]), .rd_data(rd_data[511:448])
  );

  lls_rf_64x64 u_mem_c8 (
    .wr_clk, .wr_en(wr_push), .wr_addr(wr_ptr_q[5:0]), .wr_data(wr_data[575:512]),
    .rd_clk, .rd_en(rd_fetch), .rd_addr(rd_ptr_q[5:0]), .rd_data(rd_data[575:512])
  );

  lls_rf_64x64 u_mem_c9 (
    .wr_clk, .wr_en(wr_push), .wr_addr(wr_ptr_q[5:0]), .wr_data(wr_data[639:576]),
    .rd_clk, .rd_en(rd_fetch), .rd_addr(rd_ptr_q[5:0]), .rd_data(rd_data[639:576])
  );

endmodule
