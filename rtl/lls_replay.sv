// Replay buffer and window

module lls_replay (
  input  logic         clk,
  input  logic         rst,
  input  logic         link_run,
  input  logic         link_restart,
  input  logic         write_valid,
  input  logic [571:0] write_entry,
  output logic [9:0]   next_seq,
  output logic         window_open,
  input  logic         ack_valid,
  input  logic [9:0]   ack_seq,
  input  logic         ack_nak,
  input  logic [15:0]  replay_timeout,
  input  logic         read_enable,
  output logic         replay_active,
  output logic         replay_busy,
  output logic         replay_start,
  output logic         protocol_error,
  output logic         read_pending,
  output logic         read_valid,
  output logic [571:0] read_entry
);

  localparam int WINDOW = 511;

  // Window state
  logic [9:0]  next_seq_q;
  logic [9:0]  oldest_q;
  logic [9:0]  in_flight_q;
  logic        ack_valid_q;
  logic [9:0]  ack_seq_q;
  logic        ack_nak_q;
  logic [9:0]  behind_q;
  logic [9:0]  behind_plus_one_q;
  logic        wrote_q;
  logic [9:0]  ack_behind;
  logic        ack_in_range;
  logic        ack_accept;
  logic        advance;

  // Replay control
  logic [15:0] timer_q;
  logic        waiting;
  logic        timer_expired;
  logic        nak_start;
  logic        start;
  logic [9:0]  start_seq;
  logic        active_q;
  logic [9:0]  read_seq_q;
  logic        read_issue;
  logic [4:0]  read_issue_q;
  logic [4:0]  read_row_q;
  logic [9:0]  read_seq_pipe_q;
  logic [9:0]  read_seq_out_q;

  // Memory ports
  logic [1:0]            row_enable;
  logic [7:0]            sram_addr;
  logic [4:0][127:0]     sram_wdata;
  logic [1:0][4:0][127:0] sram_rdata;

  // Register received acknowledgments
  always_ff @(posedge clk) begin
    if (rst || link_restart)
      ack_valid_q <= 1'b0;
    else
      ack_valid_q <= ack_valid;
  end

  // Subtract the ack from the sequence number a cycle early, for both
  // outcomes of this cycle's write, so that the range check starts from
  // registers.
  always_ff @(posedge clk) begin
    ack_seq_q <= ack_seq;
    ack_nak_q <= ack_nak;
    behind_q <= next_seq_q - ack_seq;
    behind_plus_one_q <= next_seq_q - ack_seq + 10'd1;
    wrote_q <= write_valid;
  end

  // Check ack against window
  assign ack_behind = wrote_q ? behind_plus_one_q : behind_q;
  assign ack_in_range = ack_behind <= in_flight_q;
  assign ack_accept = ack_valid_q && ack_in_range;
  assign advance = ack_accept && (ack_seq_q != oldest_q);

  always_ff @(posedge clk) begin
    if (rst || link_restart) begin
      next_seq_q <= '0;
      oldest_q <= '0;
      in_flight_q <= '0;
    end else begin
      next_seq_q <= next_seq_q + 10'(write_valid);
      if (ack_accept)
        oldest_q <= ack_seq_q;
      in_flight_q <= (ack_accept ? ack_behind : in_flight_q) + 10'(write_valid);
    end
  end

  assign next_seq = next_seq_q;
  assign window_open = in_flight_q < 10'(WINDOW);

  // Time out stalled window
  assign waiting = (in_flight_q != '0) && !active_q;
  assign timer_expired = waiting && (timer_q == 16'd1) && !advance;

  always_ff @(posedge clk) begin
    if (rst || link_restart || !waiting || advance || start)
      timer_q <= replay_timeout;
    else
      timer_q <= timer_q - 16'd1;
  end

  // Start or restart replay
  assign nak_start = ack_accept && ack_nak_q && (ack_behind != '0);
  assign start = link_run && (nak_start || timer_expired);
  assign start_seq = nak_start ? ack_seq_q : oldest_q;
  assign read_issue = active_q && read_enable && link_run;

  always_ff @(posedge clk) begin
    if (rst || link_restart || !link_run) begin
      active_q <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
      read_seq_q <= start_seq;
    end else if (read_issue) begin
      read_seq_q <= read_seq_q + 10'd1;
      if (read_seq_q + 10'd1 == next_seq_q)
        active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_start <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      replay_start <= start;
      protocol_error <= ack_valid_q && !ack_in_range && !link_restart;
    end
  end

  assign replay_active = active_q;
  assign replay_busy = active_q || read_issue_q[0] || read_valid;
  assign read_pending = read_issue_q[0];

  // Drive memory ports
  assign row_enable[0] = (write_valid && !next_seq_q[8]) || (read_issue && !read_seq_q[8]);
  assign row_enable[1] = (write_valid && next_seq_q[8]) || (read_issue && read_seq_q[8]);
  assign sram_addr = write_valid ? next_seq_q[7:0] : read_seq_q[7:0];

  for (genvar c = 0; c < 4; c++) begin : g_wdata
    assign sram_wdata[c] = write_entry[128*c +: 128];
  end

  assign sram_wdata[4] = {68'd0, write_entry[571:512]};

  lls_sram_256x128 u_ram_r0_c0 (.clk(clk), .enable(row_enable[0]), .write(write_valid), .addr(sram_addr), .wdata(sram_wdata[0]), .rdata(sram_rdata[0][0]));
  lls_sram_256x128 u_ram_r0_c1 (.clk(clk), .enable(row_enable[0]), .write(write_valid), .addr(sram_addr), .wdata(sram_wdata[1]), .rdata(sram_rdata[0][1]));
  lls_sram_256x128 u_ram_r0_c2 (.clk(clk), .enable(row_enable[0]), .write(write_valid), .addr(sram_addr), .wdata(sram_wdata[2]), .rdata(sram_rdata[0][2]));
  lls_sram_256x128 u_ram_r0_c3 (.clk(clk), .enable(row_enable[0]), .write(write_valid), .addr(sram_addr), .wdata(sram_wdata[3]), .rdata(sram_rdata[0][3]));
  lls_sram_256x128 u_ram_r0_c4 (.clk(clk), .enable(row_enable[0]), .write(write_valid), .addr(sram_addr), .wdata(sram_wdata[4]), .rdata(sram_rdata[0][4]));
  lls_sram_256x128 u_ram_r1_c0 (.clk(clk), .enable(row_enable[1]), .write(write_valid), .addr(sram_addr), .wdata(sram_wdata[0]), .rdata(sram_rdata[1][0]));
  lls_sram_256x128 u_ram_r1_c1 (.clk(clk), .enable(row_enable[1]), .write(write_valid), .addr(sram_addr), .wdata(sram_wdata[1]), .rdata(sram_rdata[1][1]));
  lls_sram_256x128 u_ram_r1_c2 (.clk(clk), .enable(row_enable[1]), .write(write_valid), .addr(sram_addr), .wdata(sram_wdata[2]), .rdata(sram_rdata[1][2]));
  lls_sram_256x128 u_ram_r1_c3 (.clk(clk), .enable(row_enable[1]), .write(write_valid), .addr(sram_addr), .wdata(sram_wdata[3]), .rdata(sram_rdata[1][3]));
  lls_sram_256x128 u_ram_r1_c4 (.clk(clk), .enable(row_enable[1]), .write(write_valid), .addr(sram_addr), .wdata(sram_wdata[4]), .rdata(sram_rdata[1][4]));

  // Register read data
  // Keep one copy of the read enable and row select for each column, so
  // that no register drives more than 128 data bits. Reads in flight are
  // dropped when the link leaves run, so that none reaches the next session.
  always_ff @(posedge clk) begin
    if (rst || !link_run) begin
      read_issue_q <= '0;
      read_valid <= 1'b0;
    end else begin
      read_issue_q <= {5{read_issue}};
      read_valid <= read_issue_q[0];
    end
  end

  always_ff @(posedge clk) begin
    read_row_q <= {5{read_seq_q[8]}};
    read_seq_pipe_q <= read_seq_q;
    if (read_issue_q[0])
      read_seq_out_q <= read_seq_pipe_q;
  end

  for (genvar c = 0; c < 5; c++) begin : g_read
    localparam int WIDTH = (c == 4) ? 60 : 128;

    always_ff @(posedge clk)
      if (read_issue_q[c])
        read_entry[128*c +: WIDTH] <= sram_rdata[read_row_q[c]][c][WIDTH-1:0];
  end

  // Check invariants
  a_window: assert property (@(posedge clk) rst !== 1'b0 || in_flight_q <= 10'(WINDOW));
  a_window_span: assert property (@(posedge clk) rst !== 1'b0 || in_flight_q == next_seq_q - oldest_q);
  a_port: assert property (@(posedge clk) rst !== 1'b0 || !(write_valid && read_issue));
  a_behind: assert property (@(posedge clk) rst !== 1'b0 || !ack_valid_q || ack_behind == next_seq_q - ack_seq_q);
  a_write_open: assert property (@(posedge clk) rst !== 1'b0 || !write_valid || (window_open && !replay_busy));
  a_read_seq: assert property (@(posedge clk) rst !== 1'b0 || !read_valid || (read_entry[521:512] == read_seq_out_q));

endmodule
