// Protocol-error count logic for the spare cells

// Update error of the eject port
// Inputs are the ring ports (NUM_VC = 4) and the inverted ring reset.
module eco_eject_update (
  input  logic ring_upd_valid,
  input  logic ring_upd_vc_3,
  input  logic not_reset,
  output logic error
);
  assign error = not_reset && ring_upd_valid && ring_upd_vc_3;
endmodule

// Update error of the packer
// Inputs are the update term of the packer's released error register, both
// low when a pool update finds its queue full.
module eco_packer_update (
  input  logic update_ok_a,
  input  logic update_ok_b,
  input  logic not_reset,
  output logic error
);
  assign error = not_reset && !(update_ok_a || update_ok_b);
endmodule

// Two sums of three error bits of the units near the ring edge
// Inputs are the error registers' inverted outputs.
module eco_edge_groups (
  input  logic       eject_error_n,
  input  logic       eject_update_n,
  input  logic       packer_error_n,
  input  logic       packer_update_n,
  input  logic       rx_link_error_n,
  input  logic       rx_buffer_error_n,
  output logic [3:0] sums
);
  assign sums[1:0] = 2'(!rx_buffer_error_n) + 2'(!rx_link_error_n) + 2'(!packer_update_n);
  assign sums[3:2] = 2'(!packer_error_n) + 2'(!eject_update_n) + 2'(!eject_error_n);
endmodule

// Errors of the replay buffer and the unpacker
module eco_far_sum (
  input  logic       tx_link_error_n,
  input  logic       unpacker_error_n,
  output logic [1:0] sum
);
  assign sum = 2'(!tx_link_error_n) + 2'(!unpacker_error_n);
endmodule

// Drivers of a sum's long wires
module eco_drive2 (
  input  logic [1:0] value_n,
  output logic [1:0] value
);
  assign value = ~value_n;
endmodule


// Errors of a cycle
module eco_new_sum (
  input  logic [3:0] edge_n,
  input  logic [1:0] far_n,
  output logic [3:0] sum
);
  logic [1:0] low_group;
  logic [1:0] high_group;
  logic [1:0] far;

  assign low_group = ~edge_n[1:0];
  assign high_group = ~edge_n[3:2];
  assign far = ~far_n;
  assign sum = 4'(low_group) + 4'(high_group) + 4'(far);
endmodule

module eco_drive4 (
  input  logic [3:0] value_n,
  output logic [3:0] value
);
  assign value = ~value_n;
endmodule

// Next low nibble of the total and its carry
// keep is low in reset and in the cycle after a write of STATUS_ERRORS.
module eco_low (
  input  logic [3:0] low_n,
  input  logic [3:0] new_n,
  input  logic       keep,
  output logic [3:0] low_next,
  output logic       carry_next
);
  logic [4:0] sum;

  assign sum = {1'b0, ~low_n} + {1'b0, ~new_n};
  assign low_next = keep ? sum[3:0] : 4'd0;
  assign carry_next = keep && sum[4];
endmodule

// Next high nibble of the total and its full flag
module eco_high (
  input  logic [3:0] high_n,
  input  logic       carry_n,
  input  logic       full_n,
  input  logic       keep,
  output logic [3:0] high_next,
  output logic       full_next
);
  logic [4:0] sum;

  assign sum = {1'b0, ~high_n} + {4'd0, !carry_n};
  assign high_next = keep ? sum[3:0] : 4'd0;
  assign full_next = keep && (!full_n || sum[4]);
endmodule

// Saturated total
module eco_shown (
  input  logic [3:0] low_n,
  input  logic [3:0] high_n,
  input  logic       carry_n,
  input  logic       full_n,
  output logic [7:0] count_next
);
  logic [4:0] high_sum;

  assign high_sum = {1'b0, ~high_n} + {4'd0, !carry_n};
  assign count_next = (!full_n || high_sum[4]) ? 8'hFF : {high_sum[3:0], ~low_n};
endmodule

// Register copy of the saturated total
module eco_count_copy (
  input  logic [7:0] shown_n,
  output logic [7:0] count_next
);
  assign count_next = ~shown_n;
endmodule
