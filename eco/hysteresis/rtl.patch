--- a/rtl/rfu_eval.sv
+++ b/rtl/rfu_eval.sv
@@ -6,10 +6,11 @@
 // set keeps the boxes of that side's two grandchildren only, and its two
 // candidates union(X, S) are scored in one feed by the two area units. Each
 // candidate is written back over S, and the select stage forms both savings,
-// picks the better one (the lower rotation on a tie) and builds the result
-// words from the launch entry. The western slices' output records pass
-// straight through on wires of their own, since the top has no other room to
-// cross the die at mid height.
+// keeps those above a sixteenth of the rebuilt child's area, picks the better
+// one (the lower rotation on a tie) and builds the result words from the
+// launch entry. The western slices' output records pass straight through on
+// wires of their own, since the top has no other room to cross the die at mid
+// height.
 module rfu_eval #(
   parameter int AREA_UNITS = 2
 ) (
@@ -213,6 +214,13 @@
     return difference[23] ? {difference[23:8], 8'd0} : {difference[23:7], 7'd0};
   endfunction
 
+  // Hysteresis threshold old / 16 in the units of saving. A zero or
+  // subnormal old area has no hidden one and the scale of exponent 1, as in
+  // saving, so the threshold is exact for those too.
+  function automatic logic [23:0] hysteresis_threshold(input logic [14:0] old_area);
+    return {4'd0, old_area[14:7] != 8'd0, old_area[6:0], 12'd0};
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Operand sets. Boxes are held for L, R and the two grandchildren G0 and G1
   // (child0 and child1) of the side that can rotate. Arrivals are still
@@ -845,22 +853,26 @@
     end
   end
 
-  // An infinite old area gives both candidates an infinite saving, a tie
+  // A candidate qualifies when its saving is more than old / 16. An infinite
+  // old area gives an infinite saving and an infinite threshold, so it never
+  // qualifies, and saving's finite stand-in for it is not used.
   logic [1:0]  cand_valid;
   logic [23:0] cand_saving [2];
+  logic [23:0] old_threshold;
   logic        old_infinite;
   logic        choose_valid;
   logic        choose_second;
 
   always_comb begin
+    old_infinite = compare_old[14:7] == 8'hff;
+    old_threshold = hysteresis_threshold(compare_old[14:0]);
     for (int candidate = 0; candidate < 2; candidate++) begin
-      cand_valid[candidate] = compare_exists & area_below(new_area[candidate], compare_old);
       cand_saving[candidate] = saving(compare_old[14:0], new_area[candidate][14:0]);
+      cand_valid[candidate] = compare_exists & ~old_infinite & area_below(new_area[candidate], compare_old)
+                            & (cand_saving[candidate] > old_threshold);
     end
-    old_infinite = compare_old[14:7] == 8'hff;
     choose_valid = |cand_valid;
-    choose_second = cand_valid[1]
-                  & (~cand_valid[0] | (~old_infinite & (cand_saving[1] > cand_saving[0])));
+    choose_second = cand_valid[1] & (~cand_valid[0] | (cand_saving[1] > cand_saving[0]));
   end
 
   logic pick_valid;
