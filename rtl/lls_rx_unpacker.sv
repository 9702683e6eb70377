// Receive unpacker
module lls_rx_unpacker (
  input  logic         clk,
  input  logic         rst,
  input  logic         flit_valid,
  input  logic         flit_first,
  input  logic [7:0]   flit_slot_map,
  input  logic [511:0] flit_slots,
  input  logic [2:0]   flit_bound,
  output logic         flit_ready,
  input  logic         next_valid,
  input  logic         next_line_start,
  input  logic [511:0] next_slots,
  output logic         next_ready,
  output logic         msg_valid,
  output logic [3:0]   msg_vc,
  output logic [575:0] msg_data,
  output logic         protocol_error
);

  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_HEADER = 2'd1;
  localparam logic [1:0] SLOT_DATA = 2'd2;

  logic [1:0]   code [4];
  logic [127:0] slot [4];
  logic         line [4];

  for (genvar i = 0; i < 4; i++) begin : g_slot
    assign code[i] = flit_slot_map[2*i +: 2];
    assign slot[i] = flit_slots[128*i +: 128];
    assign line[i] = flit_slots[128*i + 63];
  end

  // Write the head flit's messages one a cycle, then take it
  // The flit stays in the link's queue while its messages go out. The bound counts every message that completes in
  // the flit, so the flit is taken in the cycle that writes its last message, or at once when it has none.
  logic [1:0] sent_q;
  logic [3:0] done_q;
  logic       take;
  logic       line_started;
  logic       absorb;

  assign flit_ready = 3'(sent_q) + 3'd1 >= flit_bound;
  assign take = flit_valid && flit_ready;

  // Take the next flit as well when it only starts a line
  // A flit of a line header in slot 0 and three data slots completes no message and only loads the part-message
  // register. The head flit then leaves no line open, so both are taken in one cycle instead of spending a cycle
  // on a flit that writes nothing.
  assign next_ready = take && !line_started && next_line_start;
  assign absorb = next_valid && next_ready;

  // Check the slot sequence against the partial message
  logic [2:0] due_q;
  logic [2:0] due_in;
  logic [2:0] due_out;
  logic [3:0] complete;
  logic       malformed;

  assign due_in = flit_first ? 3'd0 : due_q;

  always_comb begin
    logic [2:0] due;
    logic       ended;
    due = due_in;
    ended = 1'b0;
    complete = 4'd0;
    malformed = 1'b0;
    for (int i = 0; i < 4; i++) begin
      case (code[i])
        SLOT_EMPTY: begin
          if (due != 3'd0) malformed = 1'b1;
          ended = 1'b1;
        end
        SLOT_HEADER: begin
          if (due != 3'd0 || ended) malformed = 1'b1;
          if (line[i]) begin
            due = 3'd4;
          end else begin
            complete[i] = 1'b1;
          end
        end
        SLOT_DATA: begin
          if (due == 3'd0) begin
            malformed = 1'b1;
          end else begin
            due = due - 3'd1;
            complete[i] = due == 3'd0;
          end
        end
        default: begin
          malformed = 1'b1;
        end
      endcase
    end
    due_out = due;
  end

  // Pick the next message
  // A line that started in the previous flit always completes first, from the part-message register. Messages
  // without a line follow in slot order and depend only on their own slot, so the select stays off the slot check.
  logic [3:0]   short_header;
  logic [3:0]   next_header;
  logic         line_next;
  logic [2:0]   offset;
  logic [511:0] line_data;
  logic [63:0]  header_word;
  logic [3:0]   header_vc;
  logic [63:0]  part_header_q;
  logic [3:0]   part_vc_q;
  logic [127:0] part_word_q [3];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      short_header[i] = code[i] == SLOT_HEADER && !line[i] && !done_q[i];
    end
    next_header = 4'd0;
    for (int i = 3; i >= 0; i--) begin
      if (short_header[i]) begin
        next_header = 4'd0;
        next_header[i] = 1'b1;
      end
    end
    line_next = due_in != 3'd0 && sent_q == 2'd0;
    header_word = 64'd0;
    header_vc = 4'd0;
    for (int i = 0; i < 4; i++) begin
      header_word = header_word | (next_header[i] ? slot[i][63:0] : 64'd0);
      header_vc = header_vc | (next_header[i] ? slot[i][67:64] : 4'd0);
    end
    offset = 3'd4 - due_in;
    for (int w = 0; w < 4; w++) begin
      line_data[128*w +: 128] = slot[2'(3'(w) - offset)];
    end
    for (int w = 0; w < 3; w++) begin
      if (3'(w) < offset) line_data[128*w +: 128] = part_word_q[w];
    end
  end

  // Message register towards the receive buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      msg_valid <= 1'b0;
    end else begin
      msg_valid <= flit_valid && !malformed && (line_next || short_header != 4'd0);
    end
    if (line_next) begin
      msg_vc <= part_vc_q;
      msg_data <= {line_data, part_header_q};
    end else begin
      msg_vc <= header_vc;
      msg_data <= {512'd0, header_word};
    end
  end

  // Flit progress
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_q <= 2'd0;
      done_q <= 4'd0;
      due_q <= 3'd0;
      protocol_error <= 1'b0;
    end else begin
      protocol_error <= take && malformed;
      if (take) begin
        sent_q <= 2'd0;
        done_q <= 4'd0;
        if (absorb) begin
          due_q <= 3'd1;
        end else if (malformed) begin
          due_q <= 3'd0;
        end else begin
          due_q <= due_out;
        end
      end else if (flit_valid) begin
        sent_q <= sent_q + 2'd1;
        if (!line_next) begin
          done_q <= done_q | next_header;
        end
      end
    end
  end

  // Keep the header and words of a line that continues in the next flit
  logic [1:0] line_header;

  always_comb begin
    line_header = 2'd0;
    line_started = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (code[i] == SLOT_HEADER && line[i]) begin
        line_header = 2'(i);
        line_started = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && line_started) begin
      part_header_q <= slot[line_header][63:0];
      part_vc_q <= slot[line_header][67:64];
      for (int w = 0; w < 3; w++) begin
        part_word_q[w] <= slot[line_header + 2'(w + 1)];
      end
    end else if (absorb) begin
      part_header_q <= next_slots[63:0];
      part_vc_q <= next_slots[67:64];
      for (int w = 0; w < 3; w++) begin
        part_word_q[w] <= next_slots[128*(w + 1) +: 128];
      end
    end
  end

  // Invariants
  logic [2:0] complete_count;

  always_comb begin
    complete_count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      complete_count = complete_count + 3'(complete[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      a_bound_exact: assert (!flit_valid || malformed || complete_count == flit_bound);
      a_line_first: assert (!flit_valid || malformed || !line_next || complete[due_in - 3'd1]);
      a_absorb_closed: assert (!absorb || malformed || due_out == 3'd0);
    end
  end

endmodule
