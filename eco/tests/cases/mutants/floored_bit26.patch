Deliberate mutation for the counting property of FLOORED: bit 26 of the count held at 0 (sign-off draw, seed 3).
--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -182,7 +182,7 @@
             refused <= refused + {31'd0, sample_taken & ~sample_granted};
             skipped <= skipped + {31'd0, skip_event};
             neg_alpha <= neg_alpha + {31'd0, neg_alpha_event};
-            floored <= floored + {31'd0, floor_event};
+            floored <= (floored + {31'd0, floor_event}) & 32'hfbffffff;
         end
     end
 
