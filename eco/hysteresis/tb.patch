--- a/tb/rfu_tb.sv
+++ b/tb/rfu_tb.sv
@@ -3096,7 +3096,7 @@
     plan.savings();
     plan.infinite_old();
     if (plan.missed > 0)
-      fail($sformatf("generator: %0d infinite old area cases are no tie won by the first candidate", plan.missed));
+      fail($sformatf("generator: %0d infinite old area cases take a rotation", plan.missed));
     if (plan.ties == ties)
       fail("generator: no tie between qualifying candidates");
     run_units(plan, "savings compared");
@@ -3109,6 +3109,84 @@
         fail($sformatf("generator: no candidate unit takes rotation %0d", k));
   endtask
 
+  // Hysteresis threshold. Each case is one unit on its own, built for one rotation, and the
+  // generator first checks that Y's area, the candidate's area and the model's choice are those
+  // that the case names.
+
+  int threshold_rotations = 0;
+
+  task automatic threshold_case(string what, int rotation, unit_t u, logic [15:0] old_area, logic [15:0] new_area,
+                                bit rotates);
+    treelet_c t;
+    box_t staying;
+    logic [15:0] old_found;
+    logic [15:0] new_found;
+    staying = (rotation % 2 == 0) ? u.g1_box : u.g0_box;
+    old_found = box_area(box_union(u.g0_box, u.g1_box));
+    new_found = box_area(box_union(u.x_box, staying));
+    t = finish_build(unit_tree('{u}, $sformatf("hysteresis: %s, rotation %0d", what, rotation)), 3);
+    if (old_found != old_area || new_found != new_area)
+      fail($sformatf("generator: %s gives Y area %h and candidate area %h, meant %h and %h", t.name, old_found,
+                     new_found, old_area, new_area));
+    if (t.rotation_of[0] != (rotates ? rotation : -1))
+      fail($sformatf("generator: the model takes rotation %0d in %s", t.rotation_of[0], t.name));
+    if (rotates)
+      threshold_rotations++;
+    run_treelet(t);
+  endtask
+
+  task automatic test_hysteresis();
+    unit_t u;
+    int rotation;
+
+    // Y 16 long, old area 32 and a sixteenth of 2: candidates 30 (saving 2), one step of 1/8
+    // below (29.875) and one above (30.125), with each rotation
+    for (rotation = 0; rotation < 4; rotation++) begin
+      threshold_case("saving exactly old / 16", rotation, threshold_unit(rotation, 256, 240, 0, 0),
+                     16'h4200, 16'h41f0, 0);
+      threshold_case("saving one step above old / 16", rotation, threshold_unit(rotation, 256, 239, 0, 0),
+                     16'h4200, 16'h41ef, 1);
+      threshold_case("saving one step below old / 16", rotation, threshold_unit(rotation, 256, 241, 0, 0),
+                     16'h4200, 16'h41f1, 0);
+    end
+
+    // Old area 2^-123, whose sixteenth 2^-127 is subnormal
+    threshold_case("old area 2^-123, saving exactly old / 16", 1, threshold_unit(1, 256, 240, -64, -64),
+                   16'h0200, 16'h01f0, 0);
+    threshold_case("old area 2^-123, saving one step above old / 16", 2, threshold_unit(2, 256, 239, -64, -64),
+                   16'h0200, 16'h01ef, 1);
+
+    // Old area 1.875 * 2^-125, in the lowest exponent an area can have
+    threshold_case("old area 1.875 * 2^-125, saving exactly old / 16", 3, threshold_unit(3, 240, 225, -65, -64),
+                   16'h0170, 16'h0161, 0);
+    threshold_case("old area 1.875 * 2^-125, saving one step above old / 16", 0,
+                   threshold_unit(0, 240, 224, -65, -64), 16'h0170, 16'h0160, 1);
+    threshold_case("old area 1.875 * 2^-125, candidate 2^-125", 1, threshold_unit(1, 240, 128, -65, -64),
+                   16'h0170, 16'h0100, 1);
+
+    // Old area zero: every box flat on y too
+    u = threshold_unit(2, 256, 240, 0, 0);
+    u.x_box[32*4 +: 32] = 32'h0;
+    u.g0_box[32*4 +: 32] = 32'h0;
+    u.g1_box[32*4 +: 32] = 32'h0;
+    threshold_case("old area zero, zero saving", 2, u, 16'h0000, 16'h0000, 0);
+
+    // NaN in Y's far leaf, then in X
+    u = threshold_unit(3, 256, 240, 0, 0);
+    u.g1_box[32*4 +: 32] = F32_QNAN;
+    threshold_case("NaN old area", 3, u, BF16_QNAN, 16'h41f0, 0);
+    u = threshold_unit(0, 256, 240, 0, 0);
+    u.x_box[32*4 +: 32] = F32_QNAN;
+    threshold_case("NaN candidate area", 0, u, 16'h4200, BF16_QNAN, 0);
+
+    // Infinite old area: the far leaf starts at -infinity
+    u = threshold_unit(1, 256, 240, 0, 0);
+    u.g1_box[31:0] = 32'hff80_0000;
+    threshold_case("infinite old area", 1, u, BF16_INF, 16'h41f0, 0);
+
+    $display("HYSTERESIS %0d threshold cases with a rotation", threshold_rotations);
+  endtask
+
   // Run
 
   task automatic run_test(string name);
@@ -3127,6 +3205,7 @@
       "boundary": test_boundary();
       "nodes": test_nodes();
       "candidates": test_candidates();
+      "hysteresis": test_hysteresis();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
--- a/tb/rfu_tb_model_pkg.sv
+++ b/tb/rfu_tb_model_pkg.sv
@@ -313,6 +313,15 @@
     return a.inf == b.inf && (a.inf || a.value == b.value);
   endfunction
 
+  // Hysteresis. The saving is compared with old / 16 with both sides scaled by 16, so the
+  // sixteenth stays exact for every old area. An infinite old area has an infinite sixteenth,
+  // which not even its infinite saving exceeds, so that child is never rebuilt.
+  function automatic bit saving_clears(saving_t s, logic [15:0] old_area);
+    if (s.inf)
+      return 0;
+    return (s.value << 4) > bf16_magnitude(old_area);
+  endfunction
+
   // Rotation choice
   function automatic choice_t choose_rotation(bit enable,
                                               box_t l_box, box_t r_box,
@@ -349,6 +358,8 @@
       if (!area_below(candidate_area, old_area))
         continue;
       gain = area_saving(old_area, candidate_area);
+      if (!saving_clears(gain, old_area))
+        continue;
       if (best.rotation < 0 || saving_greater(gain, best_saving)) begin
         best.rotation = rotation;
         best.box = candidate;
--- a/tb/rfu_tb_tree_pkg.sv
+++ b/tb/rfu_tb_tree_pkg.sv
@@ -992,6 +992,30 @@
     return {1'b0, 8'(e + 127), 23'd0};
   endfunction
 
+  // Hysteresis threshold units. Every box runs on x in steps of 2^(x_scale - 4), from 0 to
+  // 2^y_scale on y, and is flat on z, so its area is exactly twice its x extent times
+  // 2^y_scale while the extents keep eight significant bits. Y is y_width steps long: its far
+  // leaf covers the first 16 steps and the staying leaf the last 16, and X covers the last
+  // x_width. The candidate with the far leaf is Y again and never qualifies.
+
+  function automatic box_t flat_box(int x_low, int x_high, int x_scale, int y_scale);
+    return {32'h0, power_of_two(y_scale), f32_from_int(x_high, x_scale - 4),
+            32'h0, 32'h0, f32_from_int(x_low, x_scale - 4)};
+  endfunction
+
+  function automatic unit_t threshold_unit(int rotation, int y_width, int x_width, int x_scale, int y_scale);
+    unit_t u;
+    box_t far_box;
+    box_t staying;
+    u.y_left = rotation >= 2;
+    u.x_box = flat_box(y_width - x_width, y_width, x_scale, y_scale);
+    far_box = flat_box(0, 16, x_scale, y_scale);
+    staying = flat_box(y_width - 16, y_width, x_scale, y_scale);
+    u.g0_box = (rotation % 2 == 0) ? far_box : staying;
+    u.g1_box = (rotation % 2 == 0) ? staying : far_box;
+    return u;
+  endfunction
+
   // Positive value with the given number of significant bits, leading one at 2^scale
   function automatic logic [31:0] few_bits(int scale, int bits);
     logic [23:0] man;
@@ -1329,9 +1353,10 @@
       end
     endfunction
 
-    // An infinite old area gives both candidates an infinite saving, so they tie whichever is
-    // smaller. X runs from 2^97 to 2^98 on z, G0 from 0 to 2^97 and G1 from 2^99 to 2^100, or
-    // the same mirrored, and Y's union is 2^100 long, with x and y from 0 to 2^26.
+    // An infinite old area gives both candidates an infinite saving, but its sixteenth is
+    // infinite too, so neither qualifies and N keeps its children. X runs from 2^97 to 2^98 on
+    // z, G0 from 0 to 2^97 and G1 from 2^99 to 2^100, or the same mirrored, and Y's union is
+    // 2^100 long, with x and y from 0 to 2^26.
     function void infinite_old();
       unit_t u;
       logic [31:0] h;
@@ -1349,8 +1374,12 @@
           u.g0_box = {power_of_two(97 - q), h, h, 32'd0, 32'd0, 32'd0};
           u.g1_box = {power_of_two(100 - q), h, h, power_of_two(99 - q), 32'd0, 32'd0};
         end
-        if (!choice(u).tie || !add(u, u.y_left ? 2 : 0))
+        if (choice(u).rotation >= 0) begin
           missed++;
+        end else begin
+          units.push_back(u);
+          count++;
+        end
       end
     endfunction
 
