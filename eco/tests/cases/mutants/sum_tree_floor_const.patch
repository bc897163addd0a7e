Deliberate mutation for an equivalence proof: bit 20 of the negative saturation value inverted in the diagonal terms of P (sign-off draw, seed 2).
--- a/rtl/sum_tree.v
+++ b/rtl/sum_tree.v
@@ -565,6 +565,8 @@
         floored = 3'd0;
         for (i = 0; i < 9; i = i + 1) begin
             term = sat24(t_use[25*i +: 25]);
+            if (i < 3 && t_use[25*i + 24] && !t_use[25*i + 23])
+                term = 24'h900000;
             if (i < 3 && $signed(term) < $signed({1'b0, cfg_floor})) begin
                 term = {1'b0, cfg_floor};
                 floored[i] = 1'b1;
