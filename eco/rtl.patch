diff --git a/rtl/reg_file.v b/rtl/reg_file.v
index 5de1892..d513416 100644
--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -20,6 +20,7 @@ module reg_file #(
     input  wire         sample_granted,
     input  wire         skip_event,
     input  wire         neg_alpha_event,
+    input  wire         floor_event,
     input  wire         bank_active,
     input  wire [1:0]   bank_ready,
     input  wire         swap_pending,
@@ -41,6 +42,7 @@ module reg_file #(
     reg [31:0] refused;
     reg [31:0] skipped;
     reg [31:0] neg_alpha;
+    reg [31:0] floored;
 
     // Hold the core ready from the first sweep on, in case the sweep flag
     // rises a cycle after the reset ends.
@@ -64,10 +66,11 @@ module reg_file #(
     wire hit_bank = (access_word[9:4] == 6'h04) & (access_word[2:0] != 3'd7);
     wire hit_commit = hit_bank & (access_word[2:0] == 3'd6);
     wire hit_term = hit_bank & ~hit_commit;
+    wire hit_floored = access_word == 10'h010;
     wire hit_mask = access_word[9:4] == 6'h08;
 
-    wire mapped = hit_control | hit_status | hit_delta | hit_floor | hit_channels | hit_counter | hit_bank | hit_mask;
-    wire read_only = hit_status | hit_channels | hit_counter;
+    wire mapped = hit_control | hit_status | hit_delta | hit_floor | hit_channels | hit_counter | hit_floored | hit_bank | hit_mask;
+    wire read_only = hit_status | hit_channels | hit_counter | hit_floored;
     wire active_bank = hit_bank & (access_word[3] == bank_active);
 
     // Refuse the access or perform it
@@ -173,11 +176,13 @@ module reg_file #(
             refused <= 32'd0;
             skipped <= 32'd0;
             neg_alpha <= 32'd0;
+            floored <= 32'd0;
         end else begin
             samples <= samples + {31'd0, sample_taken};
             refused <= refused + {31'd0, sample_taken & ~sample_granted};
             skipped <= skipped + {31'd0, skip_event};
             neg_alpha <= neg_alpha + {31'd0, neg_alpha_event};
+            floored <= floored + {31'd0, floor_event};
         end
     end
 
@@ -199,6 +204,7 @@ module reg_file #(
                         | ({32{hit_floor}} & {9'd0, cfg_floor})
                         | ({32{hit_channels}} & CHANNELS_VALUE)
                         | ({32{hit_counter}} & counter_value)
+                        | ({32{hit_floored}} & floored)
                         | ({32{hit_term}} & coef_rdata)
                         | ({32{hit_commit}} & commit_value)
                         | ({32{hit_mask}} & mask_value);
diff --git a/rtl/rfi_slice.v b/rtl/rfi_slice.v
index 435af28..41ccad3 100644
--- a/rtl/rfi_slice.v
+++ b/rtl/rfi_slice.v
@@ -158,6 +158,7 @@ module rfi_slice #(
     wire [15:0]  res_i;
     wire [15:0]  res_q;
     wire         neg_alpha_event;
+    wire         floor_event;
     wire         hist_en;
     wire         hist_we;
     wire [7:0]   hist_addr;
@@ -202,6 +203,7 @@ module rfi_slice #(
         .res_q           (res_q),
         .sweep_busy      (sweep_busy),
         .neg_alpha_event (neg_alpha_event),
+        .floor_event     (floor_event),
         .hist_en         (hist_en),
         .hist_we         (hist_we),
         .hist_addr       (hist_addr),
@@ -418,6 +420,7 @@ module rfi_slice #(
         .sample_granted  (smp_grant),
         .skip_event      (skip_event),
         .neg_alpha_event (neg_alpha_event),
+        .floor_event     (floor_event),
         .bank_active     (bank_active),
         .bank_ready      (bank_ready),
         .swap_pending    (swap_pending),
diff --git a/rtl/sum_tree.v b/rtl/sum_tree.v
index 7395922..bd4ee7e 100644
--- a/rtl/sum_tree.v
+++ b/rtl/sum_tree.v
@@ -33,7 +33,8 @@ module sum_tree #(
     output reg  [15:0]             res_q,
     output reg  [119:0]            w_new,
     output wire [2:0]              w_load,
-    output reg  [215:0]            p_final
+    output reg  [215:0]            p_final,
+    output reg  [2:0]              floored
 );
 
     localparam integer NU = LANES - 2;
@@ -561,10 +562,13 @@ module sum_tree #(
     reg [23:0] term;
 
     always @(*) begin
+        floored = 3'd0;
         for (i = 0; i < 9; i = i + 1) begin
             term = sat24(t_use[25*i +: 25]);
-            if (i < 3 && $signed(term) < $signed({1'b0, cfg_floor}))
+            if (i < 3 && $signed(term) < $signed({1'b0, cfg_floor})) begin
                 term = {1'b0, cfg_floor};
+                floored[i] = 1'b1;
+            end
             p_final[24*i +: 24] = term;
         end
     end
diff --git a/rtl/update_seq.v b/rtl/update_seq.v
index 3c2b4a4..2136c1f 100644
--- a/rtl/update_seq.v
+++ b/rtl/update_seq.v
@@ -28,6 +28,7 @@ module update_seq #(
     output wire [15:0]  res_q,
     output wire         sweep_busy,
     output reg          neg_alpha_event,
+    output reg          floor_event,
     output reg          hist_en,
     output reg          hist_we,
     output reg  [7:0]   hist_addr,
@@ -486,6 +487,7 @@ module update_seq #(
     wire [119:0] w_new;
     wire [2:0]   w_load;
     wire [215:0] p_final;
+    wire [2:0]   p_floored;
     wire [215:0] p_initial = {144'd0, 1'b0, cfg_delta, 1'b0, cfg_delta, 1'b0, cfg_delta};
 
     // History word, cleared in the sweep and shifted at offset 3
@@ -582,6 +584,14 @@ module update_seq #(
             neg_alpha_event <= pmat_write && rec_neg[WC_AGE];
     end
 
+    // Count a write-back that put the floor into a diagonal term
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            floor_event <= 1'b0;
+        else
+            floor_event <= pmat_write && !rec_neg[WC_AGE] && (|p_floored);
+    end
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n)
             res_valid <= 1'b0;
@@ -690,7 +700,8 @@ module update_seq #(
         .res_q      (res_q),
         .w_new      (w_new),
         .w_load     (w_load),
-        .p_final    (p_final)
+        .p_final    (p_final),
+        .floored    (p_floored)
     );
 
     reciprocal u_reciprocal (
