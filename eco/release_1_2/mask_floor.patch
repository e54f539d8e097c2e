diff --git a/rtl/nyeri_tse.sv b/rtl/nyeri_tse.sv
index a9fd565..67aa9cc 100644
--- a/rtl/nyeri_tse.sv
+++ b/rtl/nyeri_tse.sv
@@ -171,6 +171,7 @@ module nyeri_tse (
   logic         apply_ready;
   logic [31:0]  apply_bin;
   logic [7:0]   apply_mask;
+  logic [7:0]   mask_floor;
   logic         apply_last;
   logic         south_done;
 
@@ -259,6 +260,7 @@ module nyeri_tse (
     .irq_level          (irq_level),
     .mode               (mode),
     .feat_shift         (feat_shift),
+    .mask_floor         (mask_floor),
     .cond_mask          (cond_mask),
     .layer_shift        (layer_shift),
     .busy               (engine_busy),
@@ -559,6 +561,7 @@ module nyeri_tse (
     .in_ready     (apply_ready),
     .in_bin       (apply_bin),
     .in_mask      (apply_mask),
+    .in_floor     (mask_floor),
     .in_last      (apply_last),
     .south_valid  (south_valid),
     .south_last   (south_last),
diff --git a/rtl/tse_csr.sv b/rtl/tse_csr.sv
index 94b285a..6916a88 100644
--- a/rtl/tse_csr.sv
+++ b/rtl/tse_csr.sv
@@ -16,6 +16,7 @@ module tse_csr (
 
   output logic [1:0]   mode,
   output logic [3:0]   feat_shift,
+  output logic [7:0]   mask_floor,
   output logic [14:0]  cond_mask,
   output logic [79:0]  layer_shift,        // field n at [4n +: 4]
 
@@ -116,7 +117,7 @@ module tse_csr (
   assign in_aux    = (access_addr[13:10] == 4'b0100);
   assign guarded   = in_weight || in_aux ||
                      (access_we && (access_addr == 14'h0011 || access_addr == 14'h0014 ||
-                                    access_addr == 14'h0015 ||
+                                    access_addr == 14'h0015 || access_addr == 14'h0016 ||
                                     (access_addr >= 14'h0020 && access_addr <= 14'h0033)));
   // A frame taken in this very cycle already counts as busy.
   assign refused   = exec && guarded && (busy || frame_accept);
@@ -242,6 +243,7 @@ module tse_csr (
       mode        <= 2'd0;
       irq_enable  <= 3'd0;
       feat_shift  <= 4'd0;
+      mask_floor  <= 8'd0;
       cond_mask   <= 15'd0;
       layer_shift <= 80'd0;
     end else if (write_ok) begin
@@ -255,6 +257,9 @@ module tse_csr (
       if (access_addr == 14'h0015) begin
         cond_mask <= access_wdata[14:0];
       end
+      if (access_addr == 14'h0016) begin
+        mask_floor <= access_wdata[7:0];
+      end
       for (int n = 0; n < 20; n++) begin
         if (access_addr == 14'h0020 + 14'(n)) begin
           layer_shift[4 * n +: 4] <= access_wdata[3:0];
@@ -367,6 +372,7 @@ module tse_csr (
       14'h0013: register_value = {29'd0, irq_status};
       14'h0014: register_value = {28'd0, feat_shift};
       14'h0015: register_value = {17'd0, cond_mask};
+      14'h0016: register_value = {24'd0, mask_floor};
       14'h0018: register_value = frames_done;
       14'h0019: register_value = {16'd0, enroll_frames};
       14'h001a: register_value = {16'd0, err_short};
diff --git a/rtl/tse_mask_applier.sv b/rtl/tse_mask_applier.sv
index 0d41ce4..a4f3bda 100644
--- a/rtl/tse_mask_applier.sv
+++ b/rtl/tse_mask_applier.sv
@@ -10,6 +10,7 @@ module tse_mask_applier (
   output logic        in_ready,
   input  logic [31:0] in_bin,
   input  logic [7:0]  in_mask,
+  input  logic [7:0]  in_floor,           // static while a frame is out
   input  logic        in_last,
 
   // SOUTH STREAM
@@ -89,7 +90,7 @@ module tse_mask_applier (
 
   always_ff @(posedge pipe_clk) begin
     bin <= in_bin;
-    bin_mask <= in_mask;
+    bin_mask <= (in_mask < in_floor) ? in_floor : in_mask;
     bin_last <= in_last;
   end
 
