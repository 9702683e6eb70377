diff --git a/lls_csr.sv b/lls_csr.sv
index 1d5fcd5..32f7c4f 100644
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
@@ -67,6 +67,8 @@ module lls_csr #(
   logic [7:0]              protocol_count_q;
   logic [7:0]              overflow_count_q;
   logic [7:0]              replay_count_q;
+  logic [3:0]              protocol_new_q;
+  logic [8:0]              protocol_sum;
   logic [1:0]              overflow_gray_sync;
   logic [1:0]              overflow_gray_prev_q;
   logic [1:0]              overflow_new;
@@ -216,6 +218,14 @@ module lls_csr #(
   assign overflow_new = {overflow_gray_sync[1], ^overflow_gray_sync} - {overflow_gray_prev_q[1], ^overflow_gray_prev_q};
   assign overflow_sum = {1'b0, overflow_count_q} + {7'd0, overflow_new};
 
+  // Register the number of protocol errors in a cycle
+  // The sum takes a cycle of its own, since the sources lie far from the count.
+  always_ff @(posedge clk) begin
+    protocol_new_q <= 4'($countones(protocol_errors));
+  end
+
+  assign protocol_sum = {1'b0, protocol_count_q} + {5'd0, protocol_new_q};
+
   // Count errors with saturation, where a clear wins over a count
   always_ff @(posedge clk) begin
     if (rst || write_errors_q) begin
@@ -227,9 +237,7 @@ module lls_csr #(
       if (crc_error && crc_count_q != 8'hFF) begin
         crc_count_q <= crc_count_q + 8'd1;
       end
-      if (protocol_error && protocol_count_q != 8'hFF) begin
-        protocol_count_q <= protocol_count_q + 8'd1;
-      end
+      protocol_count_q <= protocol_sum[8] ? 8'hFF : protocol_sum[7:0];
       if (replay_start && replay_count_q != 8'hFF) begin
         replay_count_q <= replay_count_q + 8'd1;
       end
diff --git a/lls_ring_eject.sv b/lls_ring_eject.sv
index 49397fc..da37ac3 100644
--- a/lls_ring_eject.sv
+++ b/lls_ring_eject.sv
@@ -23,7 +23,8 @@ module lls_ring_eject #(
   output logic [7:0]        upd_count,
   input  logic [NUM_VC-1:0] ej_credit_return,
   input  logic              upd_credit_return,
-  output logic              protocol_error
+  output logic              protocol_error,
+  output logic              protocol_error_pair
 );
 
   logic ej_vc_legal;
@@ -49,6 +50,12 @@ module lls_ring_eject #(
     end
   end
 
+  // Flag a cycle with both errors
+  // The flag counts only beside protocol_error, which is reset, so it needs no reset.
+  always_ff @(posedge clk) begin
+    protocol_error_pair <= ring_ej_valid && !ej_vc_legal && ring_upd_valid && !upd_vc_legal;
+  end
+
   // Edge registers for data
   always_ff @(posedge clk) begin
     ej_vc <= ring_ej_vc[2:0];
diff --git a/lls_tx_packer.sv b/lls_tx_packer.sv
index 1c7c4c9..abe1506 100644
--- a/lls_tx_packer.sv
+++ b/lls_tx_packer.sv
@@ -25,7 +25,8 @@ module lls_tx_packer #(
   output logic [511:0]      flit_slots,
   output logic [41:0]       flit_updates,
   input  logic              flit_ready,
-  output logic              protocol_error
+  output logic              protocol_error,
+  output logic              protocol_error_pair
 );
 
   localparam int DEPTH = (NUM_VC < 4) ? 2 : 1;
@@ -519,6 +520,11 @@ module lls_tx_packer #(
       protocol_error <= (ej_valid && ej_full) || (upd_valid && upd_full);
   end
 
+  // Flag a cycle with both errors
+  // The flag counts only beside protocol_error, which is reset, so it needs no reset.
+  always_ff @(posedge clk)
+    protocol_error_pair <= ej_valid && ej_full && upd_valid && upd_full;
+
   // Check invariants
   for (genvar e = 0; e < ENTRIES; e++) begin : g_check_entry
     a_entry_free: assert property (@(posedge clk) rst !== 1'b0 || !entry_write[e] || !entry_valid[e]);
diff --git a/sombor_lls.sv b/sombor_lls.sv
index dd69049..99fe327 100644
--- a/sombor_lls.sv
+++ b/sombor_lls.sv
@@ -157,9 +157,13 @@ module sombor_lls #(
   logic                  rx_link_error;
   logic                  unpacker_error;
   logic                  rx_buffer_error;
-  logic                  protocol_error;
+  logic                  eject_error_pair;
+  logic                  packer_error_pair;
+  logic [7:0]            protocol_errors;
 
-  assign protocol_error = eject_error | packer_error | tx_link_error | rx_link_error | unpacker_error | rx_buffer_error;
+  // Collect one bit for each protocol error of a cycle
+  // A unit with two causes flags the second one on its pair output.
+  assign protocol_errors = {eject_error & eject_error_pair, packer_error & packer_error_pair, eject_error, packer_error, tx_link_error, rx_link_error, unpacker_error, rx_buffer_error};
 
   // Ring eject and pool-update port
   logic                  ej_valid;
@@ -193,7 +197,8 @@ module sombor_lls #(
     .upd_count         (upd_count),
     .ej_credit_return  (ej_credit_return),
     .upd_credit_return (upd_credit_return),
-    .protocol_error    (eject_error)
+    .protocol_error    (eject_error),
+    .protocol_error_pair (eject_error_pair)
   );
 
   // Transmit packer
@@ -226,7 +231,8 @@ module sombor_lls #(
     .flit_slots        (flit_slots),
     .flit_updates      (flit_updates),
     .flit_ready        (flit_ready),
-    .protocol_error    (packer_error)
+    .protocol_error    (packer_error),
+    .protocol_error_pair (packer_error_pair)
   );
 
   // Transmit link, replay and CRC
@@ -477,7 +483,7 @@ module sombor_lls #(
     .replay_active      (replay_active),
     .rx_empty           (rx_empty),
     .crc_error          (crc_error),
-    .protocol_error     (protocol_error),
+    .protocol_errors    (protocol_errors),
     .replay_start       (replay_start),
     .rx_overflow_gray   (rx_overflow_gray)
   );
