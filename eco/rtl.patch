diff --git a/lls_csr.sv b/lls_csr.sv
index 1d5fcd5..a11d433 100644
--- a/lls_csr.sv
+++ b/lls_csr.sv
@@ -18,7 +18,7 @@ module lls_csr #(
   input  logic                replay_active,
   input  logic                rx_empty,
   input  logic                crc_error,
-  input  logic                protocol_error,
+  input  logic [7:0]          protocol_errors,
   input  logic                replay_start,
   input  logic [1:0]          rx_overflow_gray
 );
@@ -67,6 +67,18 @@ module lls_csr #(
   logic [7:0]              protocol_count_q;
   logic [7:0]              overflow_count_q;
   logic [7:0]              replay_count_q;
+  logic [3:0]              protocol_edge_q;
+  logic [1:0]              protocol_far_q;
+  logic [3:0]              protocol_edge_late_q;
+  logic [1:0]              protocol_far_late_q;
+  logic [3:0]              protocol_new_q;
+  logic [3:0]              protocol_low_q;
+  logic [3:0]              protocol_high_q;
+  logic                    protocol_carry_q;
+  logic                    protocol_full_q;
+  logic [4:0]              protocol_low_sum;
+  logic [4:0]              protocol_high_sum;
+  logic [7:0]              protocol_shown_q;
   logic [1:0]              overflow_gray_sync;
   logic [1:0]              overflow_gray_prev_q;
   logic [1:0]              overflow_new;
@@ -216,20 +228,58 @@ module lls_csr #(
   assign overflow_new = {overflow_gray_sync[1], ^overflow_gray_sync} - {overflow_gray_prev_q[1], ^overflow_gray_prev_q};
   assign overflow_sum = {1'b0, overflow_count_q} + {7'd0, overflow_new};
 
+  // Add up the protocol errors of a cycle
+  // The sources lie far apart and far from this block, so the sum is
+  // pipelined. The edge units' six bits are added in two groups of three
+  // near them, the other two bits near their units, and the three partial
+  // sums are copied beside the running total and added there.
+  always_ff @(posedge clk) begin
+    protocol_edge_q[1:0] <= 2'(protocol_errors[2]) + 2'(protocol_errors[3]) + 2'(protocol_errors[4]);
+    protocol_edge_q[3:2] <= 2'(protocol_errors[5]) + 2'(protocol_errors[6]) + 2'(protocol_errors[7]);
+    protocol_far_q <= 2'(protocol_errors[0]) + 2'(protocol_errors[1]);
+    protocol_edge_late_q <= protocol_edge_q;
+    protocol_far_late_q <= protocol_far_q;
+    protocol_new_q <= 4'(protocol_edge_late_q[1:0]) + 4'(protocol_edge_late_q[3:2]) + 4'(protocol_far_late_q);
+  end
+
+  // Keep the running total as two nibbles with a carry between them
+  // The total is 16 * (high + carry) + low, so each nibble adds in a cycle
+  // of its own. It is full from the first carry out of the high nibble.
+  assign protocol_low_sum = {1'b0, protocol_low_q} + {1'b0, protocol_new_q};
+  assign protocol_high_sum = {1'b0, protocol_high_q} + {4'd0, protocol_carry_q};
+
+  always_ff @(posedge clk) begin
+    if (rst || write_errors_q) begin
+      protocol_low_q <= '0;
+      protocol_high_q <= '0;
+      protocol_carry_q <= 1'b0;
+      protocol_full_q <= 1'b0;
+    end else begin
+      protocol_low_q <= protocol_low_sum[3:0];
+      protocol_high_q <= protocol_high_sum[3:0];
+      protocol_carry_q <= protocol_low_sum[4];
+      protocol_full_q <= protocol_full_q || protocol_high_sum[4];
+    end
+  end
+
+  // Saturate the total at 255, and copy it into the register
+  // A clear wins over the errors that reach the total in the cycle of the
+  // write, and the register shows it two cycles later.
+  always_ff @(posedge clk) begin
+    protocol_shown_q <= (protocol_full_q || protocol_high_sum[4]) ? 8'hFF : {protocol_high_sum[3:0], protocol_low_q};
+    protocol_count_q <= protocol_shown_q;
+  end
+
   // Count errors with saturation, where a clear wins over a count
   always_ff @(posedge clk) begin
     if (rst || write_errors_q) begin
       crc_count_q <= '0;
-      protocol_count_q <= '0;
       overflow_count_q <= '0;
       replay_count_q <= '0;
     end else begin
       if (crc_error && crc_count_q != 8'hFF) begin
         crc_count_q <= crc_count_q + 8'd1;
       end
-      if (protocol_error && protocol_count_q != 8'hFF) begin
-        protocol_count_q <= protocol_count_q + 8'd1;
-      end
       if (replay_start && replay_count_q != 8'hFF) begin
         replay_count_q <= replay_count_q + 8'd1;
       end
diff --git a/lls_ring_eject.sv b/lls_ring_eject.sv
index 49397fc..e8be8f8 100644
--- a/lls_ring_eject.sv
+++ b/lls_ring_eject.sv
@@ -23,7 +23,8 @@ module lls_ring_eject #(
   output logic [7:0]        upd_count,
   input  logic [NUM_VC-1:0] ej_credit_return,
   input  logic              upd_credit_return,
-  output logic              protocol_error
+  output logic              protocol_error,
+  output logic              protocol_error_update
 );
 
   logic ej_vc_legal;
@@ -40,12 +41,14 @@ module lls_ring_eject #(
       ring_ej_credit <= '0;
       ring_upd_credit <= 1'b0;
       protocol_error <= 1'b0;
+      protocol_error_update <= 1'b0;
     end else begin
       ej_valid <= ring_ej_valid && ej_vc_legal;
       upd_valid <= ring_upd_valid && upd_vc_legal;
       ring_ej_credit <= ej_credit_return;
       ring_upd_credit <= upd_credit_return;
-      protocol_error <= (ring_ej_valid && !ej_vc_legal) || (ring_upd_valid && !upd_vc_legal);
+      protocol_error <= ring_ej_valid && !ej_vc_legal;
+      protocol_error_update <= ring_upd_valid && !upd_vc_legal;
     end
   end
 
diff --git a/lls_tx_packer.sv b/lls_tx_packer.sv
index 1c7c4c9..f23ab67 100644
--- a/lls_tx_packer.sv
+++ b/lls_tx_packer.sv
@@ -25,7 +25,8 @@ module lls_tx_packer #(
   output logic [511:0]      flit_slots,
   output logic [41:0]       flit_updates,
   input  logic              flit_ready,
-  output logic              protocol_error
+  output logic              protocol_error,
+  output logic              protocol_error_update
 );
 
   localparam int DEPTH = (NUM_VC < 4) ? 2 : 1;
@@ -511,12 +512,15 @@ module lls_tx_packer #(
     end
   end
 
-  // Flag protocol errors
+  // Flag protocol errors, one register for each cause
   always_ff @(posedge clk) begin
-    if (rst)
+    if (rst) begin
       protocol_error <= 1'b0;
-    else
-      protocol_error <= (ej_valid && ej_full) || (upd_valid && upd_full);
+      protocol_error_update <= 1'b0;
+    end else begin
+      protocol_error <= ej_valid && ej_full;
+      protocol_error_update <= upd_valid && upd_full;
+    end
   end
 
   // Check invariants
diff --git a/sombor_lls.sv b/sombor_lls.sv
index dd69049..7c86200 100644
--- a/sombor_lls.sv
+++ b/sombor_lls.sv
@@ -157,9 +157,15 @@ module sombor_lls #(
   logic                  rx_link_error;
   logic                  unpacker_error;
   logic                  rx_buffer_error;
-  logic                  protocol_error;
+  logic                  eject_update_error;
+  logic                  packer_update_error;
+  logic [7:0]            protocol_errors;
 
-  assign protocol_error = eject_error | packer_error | tx_link_error | rx_link_error | unpacker_error | rx_buffer_error;
+  // Collect one bit for each protocol error of a cycle
+  // The eject port and the packer flag their two causes apart. Bits 7:2 come
+  // from the units near the ring edge, bits 1:0 from the replay buffer and
+  // the unpacker.
+  assign protocol_errors = {eject_error, eject_update_error, packer_error, packer_update_error, rx_link_error, rx_buffer_error, tx_link_error, unpacker_error};
 
   // Ring eject and pool-update port
   logic                  ej_valid;
@@ -193,7 +199,8 @@ module sombor_lls #(
     .upd_count         (upd_count),
     .ej_credit_return  (ej_credit_return),
     .upd_credit_return (upd_credit_return),
-    .protocol_error    (eject_error)
+    .protocol_error    (eject_error),
+    .protocol_error_update (eject_update_error)
   );
 
   // Transmit packer
@@ -226,7 +233,8 @@ module sombor_lls #(
     .flit_slots        (flit_slots),
     .flit_updates      (flit_updates),
     .flit_ready        (flit_ready),
-    .protocol_error    (packer_error)
+    .protocol_error    (packer_error),
+    .protocol_error_update (packer_update_error)
   );
 
   // Transmit link, replay and CRC
@@ -477,7 +485,7 @@ module sombor_lls #(
     .replay_active      (replay_active),
     .rx_empty           (rx_empty),
     .crc_error          (crc_error),
-    .protocol_error     (protocol_error),
+    .protocol_errors    (protocol_errors),
     .replay_start       (replay_start),
     .rx_overflow_gray   (rx_overflow_gray)
   );
