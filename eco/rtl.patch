diff -ru a/rtl/beam_in.v b/rtl/beam_in.v
--- a/rtl/beam_in.v
+++ b/rtl/beam_in.v
@@ -18,6 +18,7 @@
     input  wire         sweep_busy,
     input  wire [255:0] bypass_mask,
     input  wire [255:0] freeze_mask,
+    input  wire         freeze_all,
     output wire         sof_taken,
     output reg          smp_valid,
     output reg          smp_grant,
@@ -170,7 +171,7 @@
             smp_grant <= grant;
             smp_gap <= gap_flags[port_chan] & in_range;
             smp_bypass <= bypass_mask[port_chan];
-            smp_freeze <= freeze_mask[port_chan];
+            smp_freeze <= freeze_mask[port_chan] | freeze_all;
         end
     end
 
diff -ru a/rtl/reg_file.v b/rtl/reg_file.v
--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -33,6 +33,7 @@
     output reg  [22:0]  cfg_delta,
     output reg  [22:0]  cfg_floor,
     output reg          init_cmd,
+    output reg          freeze_all,
     output wire [255:0] bypass_mask,
     output wire [255:0] freeze_mask
 );
@@ -89,10 +90,12 @@
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             cfg_k <= 4'd8;
+            freeze_all <= 1'b0;
             init_cmd <= 1'b0;
         end else begin
             if (write && hit_control) begin
                 cfg_k <= k_written;
+                freeze_all <= access_wdata[9];
             end
             init_cmd <= write & hit_control & access_wdata[8];
         end
@@ -192,7 +195,7 @@
     localparam [31:0] CHANNELS_VALUE = CHANNELS[31:0];
 
     wire [31:0] status_value = {8'd0, II_FIELD, LANES_FIELD, 4'd0, swap_pending, bank_ready, bank_active};
-    wire [31:0] control_value = {28'd0, cfg_k};
+    wire [31:0] control_value = {22'd0, freeze_all, 5'd0, cfg_k};
     wire [127:0] counters = {neg_alpha, skipped, refused, samples};
     wire [31:0] counter_value = counters[32 * access_word[1:0] +: 32];
     wire [31:0] mask_value = masks[32 * access_word[3:0] +: 32];
diff -ru a/rtl/rfi_slice.v b/rtl/rfi_slice.v
--- a/rtl/rfi_slice.v
+++ b/rtl/rfi_slice.v
@@ -69,6 +69,7 @@
     wire         sweep_busy;
     wire [255:0] bypass_mask;
     wire [255:0] freeze_mask;
+    wire         freeze_all;
     wire         sof_taken;
     wire         smp_valid;
     wire         smp_grant;
@@ -99,6 +100,7 @@
         .sweep_busy  (sweep_busy),
         .bypass_mask (bypass_mask),
         .freeze_mask (freeze_mask),
+        .freeze_all  (freeze_all),
         .sof_taken   (sof_taken),
         .smp_valid   (smp_valid),
         .smp_grant   (smp_grant),
@@ -434,7 +436,8 @@
         .cfg_floor       (cfg_floor),
         .init_cmd        (init_cmd),
         .bypass_mask     (bypass_mask),
-        .freeze_mask     (freeze_mask)
+        .freeze_mask     (freeze_mask),
+        .freeze_all      (freeze_all)
     );
 
 endmodule
