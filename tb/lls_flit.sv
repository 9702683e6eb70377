// Flit format and CRC-32

`timescale 1ns/1ps

package lls_flit;

  typedef logic [639:0] flit_t;
  typedef logic [575:0] message_t;

  localparam logic [1:0] KIND_CONTROL   = 2'd0;
  localparam logic [1:0] KIND_SEQUENCED = 2'd1;
  localparam logic [1:0] KIND_INIT      = 2'd2;
  localparam logic [1:0] KIND_RESERVED  = 2'd3;

  localparam logic [1:0] SLOT_EMPTY    = 2'd0;
  localparam logic [1:0] SLOT_HEADER   = 2'd1;
  localparam logic [1:0] SLOT_DATA     = 2'd2;
  localparam logic [1:0] SLOT_RESERVED = 2'd3;

  typedef struct packed {
    logic [10:0] reserved;
    logic        init_seen;
    logic [7:0]  update1_count;
    logic [2:0]  update1_vc;
    logic [8:0]  update1_agent;
    logic        update1_valid;
    logic [7:0]  update0_count;
    logic [2:0]  update0_vc;
    logic [8:0]  update0_agent;
    logic        update0_valid;
    logic [7:0]  slot_map;
    logic [7:0]  credit_limit;
    logic [2:0]  credit_vc;
    logic        nak;
    logic [9:0]  ack;
    logic [9:0]  seq;
    logic [1:0]  kind;
  } header_t;

  typedef struct packed {
    logic [8:0] agent;
    logic [2:0] vc;
    logic [7:0] count;
  } pool_update_t;

  // Field access
  function automatic header_t header_of(flit_t flit);
    return header_t'(flit[95:0]);
  endfunction

  function automatic flit_t with_header(flit_t flit, header_t header);
    flit[95:0] = header;
    return flit;
  endfunction

  function automatic logic [127:0] slot_of(flit_t flit, int index);
    return flit[96 + 128 * index +: 128];
  endfunction

  function automatic logic [1:0] slot_code(header_t header, int index);
    return header.slot_map[2 * index +: 2];
  endfunction

  function automatic bit full_sequenced(flit_t flit);
    header_t header = header_of(flit);
    if (header.kind != KIND_SEQUENCED) return 1'b0;
    for (int i = 0; i < 4; i++)
      if (slot_code(header, i) != SLOT_HEADER && slot_code(header, i) != SLOT_DATA) return 1'b0;
    return 1'b1;
  endfunction

  // Keep only what a replay must repeat: seq, slot map, updates and slots
  function automatic flit_t sequenced_part(flit_t flit);
    flit_t mask = '0;
    mask[607:96] = '1;
    mask[83:34] = '1;
    mask[11:2] = '1;
    return flit & mask;
  endfunction

  // Message slots
  function automatic logic [127:0] header_slot(message_t message, int vc);
    return {60'b0, 4'(vc), message[63:0]};
  endfunction

  function automatic logic [127:0] data_slot(message_t message, int index);
    return message[64 + 128 * index +: 128];
  endfunction

  function automatic bit is_line(message_t message);
    return message[63];
  endfunction

  // CRC-32, polynomial 0x04C11DB7, all-ones start, no reflection, bit 607 first
  logic [31:0] crc_table [256];
  bit crc_table_ready = 1'b0;

  function automatic void build_crc_table();
    logic [31:0] remainder;
    for (int value = 0; value < 256; value++) begin
      remainder = 32'(value) << 24;
      for (int i = 0; i < 8; i++)
        remainder = {remainder[30:0], 1'b0} ^ (remainder[31] ? 32'h04C1_1DB7 : 32'h0);
      crc_table[value] = remainder;
    end
    crc_table_ready = 1'b1;
  endfunction

  function automatic logic [31:0] crc32(flit_t flit);
    logic [31:0] crc = 32'hFFFF_FFFF;
    if (!crc_table_ready) build_crc_table();
    for (int i = 75; i >= 0; i--)
      crc = {crc[23:0], 8'h00} ^ crc_table[crc[31:24] ^ flit[8 * i +: 8]];
    return crc;
  endfunction

  function automatic logic [31:0] crc32_bitwise(flit_t flit);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 607; i >= 0; i--)
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ flit[i]) ? 32'h04C1_1DB7 : 32'h0);
    return crc;
  endfunction

  function automatic flit_t seal(flit_t flit);
    flit[639:608] = crc32(flit);
    return flit;
  endfunction

  function automatic bit crc_good(flit_t flit);
    return flit[639:608] == crc32(flit);
  endfunction

  function automatic string describe(flit_t flit);
    header_t header = header_of(flit);
    return $sformatf("kind %0d seq %0d ack %0d nak %0d credit vc %0d limit %0d slots %b",
                     header.kind, header.seq, header.ack, header.nak, header.credit_vc,
                     header.credit_limit, header.slot_map);
  endfunction

endpackage
