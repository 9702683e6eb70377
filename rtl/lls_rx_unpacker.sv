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
  output logic         msg_valid,
  output logic [3:0]   msg_vc,
  output logic [575:0] msg_data,
  output logic         protocol_error
);

  localparam int QUEUE_DEPTH = 6;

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

  // Take a flit while the queue has room for its messages
  // The bound counts every message that can complete in the flit, so it is safe to reserve before the flit is unpacked.
  // Room is kept as registered flags (bit k set for room of k or more), so that ready is only a pick by the bound.
  logic [2:0] queue_used_q;
  logic [2:0] staged_count_q;
  logic [4:0] room_q;
  logic       queue_pop;
  logic       take;

  assign queue_pop = queue_used_q != 3'd0;
  assign flit_ready = room_q[flit_bound];
  assign take = flit_valid && flit_ready;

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

  // Assemble the completed messages of the flit
  // A line message never completes in the flit that holds its header, so at most one line completes a flit, the one carried over.
  logic [63:0]  part_header_q;
  logic [3:0]   part_vc_q;
  logic [127:0] part_word_q [3];
  logic [1:0]   line_header;
  logic         line_started;
  logic [2:0]   offset;
  logic [511:0] line_data;
  logic [2:0]   done_count;

  always_comb begin
    line_header = 2'd0;
    line_started = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (code[i] == SLOT_HEADER && line[i]) begin
        line_header = 2'(i);
        line_started = 1'b1;
      end
    end
    offset = 3'd4 - due_in;
    for (int w = 0; w < 4; w++) begin
      line_data[128*w +: 128] = slot[2'(3'(w) - offset)];
    end
    for (int w = 0; w < 3; w++) begin
      if (3'(w) < offset) line_data[128*w +: 128] = part_word_q[w];
    end
    done_count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      done_count = done_count + 3'(complete[i]);
    end
  end

  // Room after this cycle's pop, write and take
  logic [2:0] used_next;
  logic [3:0] room_free;
  logic [3:0] room_after_take;

  always_comb begin
    used_next = queue_used_q - 3'(queue_pop) + staged_count_q;
    room_free = 4'(QUEUE_DEPTH) + 4'(used_next != 3'd0) - 4'(used_next);
    room_after_take = room_free - (malformed ? 4'd0 : 4'(done_count));
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      if (rst) begin
        room_q[k] <= 1'b1;
      end else begin
        room_q[k] <= (take ? room_after_take : room_free) >= 4'(k);
      end
    end
  end

  // Staging register between unpacking and the queue
  logic [3:0]   staged_valid_q;
  logic [3:0]   staged_line_q;
  logic [63:0]  staged_header_q [4];
  logic [3:0]   staged_vc_q [4];
  logic [511:0] staged_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid_q <= 4'd0;
      staged_count_q <= 3'd0;
      due_q <= 3'd0;
      protocol_error <= 1'b0;
    end else begin
      staged_valid_q <= (take && !malformed) ? complete : 4'd0;
      staged_count_q <= (take && !malformed) ? done_count : 3'd0;
      protocol_error <= take && malformed;
      if (take) begin
        due_q <= malformed ? 3'd0 : due_out;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      staged_line_q[i] <= due_in != 3'd0 && 3'(i) == due_in - 3'd1;
      if (due_in != 3'd0 && 3'(i) == due_in - 3'd1) begin
        staged_header_q[i] <= part_header_q;
        staged_vc_q[i] <= part_vc_q;
      end else begin
        staged_header_q[i] <= slot[i][63:0];
        staged_vc_q[i] <= slot[i][67:64];
      end
    end
    staged_data_q <= line_data;
  end

  // Keep the header and words of a line that continues in the next flit
  always_ff @(posedge clk) begin
    if (take && line_started) begin
      part_header_q <= slot[line_header][63:0];
      part_vc_q <= slot[line_header][67:64];
      for (int w = 0; w < 3; w++) begin
        part_word_q[w] <= slot[line_header + 2'(w + 1)];
      end
    end
  end

  // Write queue, head in entry 0
  logic [63:0]  queue_header_q [QUEUE_DEPTH];
  logic [3:0]   queue_vc_q     [QUEUE_DEPTH];
  logic [511:0] queue_line_q   [QUEUE_DEPTH];
  logic [2:0]   position [4];

  always_comb begin
    logic [2:0] next;
    next = queue_used_q - 3'(queue_pop);
    for (int i = 0; i < 4; i++) begin
      position[i] = next;
      next = next + 3'(staged_valid_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      for (int e = 0; e < QUEUE_DEPTH - 1; e++) begin
        queue_header_q[e] <= queue_header_q[e+1];
        queue_vc_q[e] <= queue_vc_q[e+1];
        queue_line_q[e] <= queue_line_q[e+1];
      end
    end
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      for (int i = 0; i < 4; i++) begin
        if (staged_valid_q[i] && position[i] == 3'(e)) begin
          queue_header_q[e] <= staged_header_q[i];
          queue_vc_q[e] <= staged_vc_q[i];
          queue_line_q[e] <= staged_line_q[i] ? staged_data_q : 512'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_used_q <= 3'd0;
    end else begin
      queue_used_q <= queue_used_q - 3'(queue_pop) + staged_count_q;
    end
  end

  // The buffer takes the head every cycle
  assign msg_valid = queue_pop;
  assign msg_vc = queue_vc_q[0];
  assign msg_data = {queue_line_q[0], queue_header_q[0]};

  // Invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      a_queue_bound: assert (4'(queue_used_q) + 4'(staged_count_q) <= 4'(QUEUE_DEPTH));
      a_bound_covers: assert (!(take && !malformed) || done_count <= flit_bound);
    end
  end

endmodule
