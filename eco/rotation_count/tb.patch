--- a/tb/rfu_tb.sv
+++ b/tb/rfu_tb.sv
@@ -375,6 +375,7 @@
     bit start;
     int index;
     longint cycles;
+    int rotations;
     bit exempt;
     realtime end_time;
     int number;
@@ -403,6 +404,7 @@
     e.start = t.expect_start;
     e.index = t.expect_index;
     e.cycles = t.end_cycle - t.start_cycle;
+    e.rotations = t.rotations;
     e.exempt = 0;
     e.end_time = $realtime;
     e.number = t.number;
@@ -505,6 +507,29 @@
                    (ends.size() > 0) ? ends[$].cycles : 0));
   endfunction
 
+  // An aborted treelet may have applied any of the rotations that the model gives its landed
+  // nodes, so its count is only bounded.
+  function automatic bit rotations_match(logic [31:0] v, end_t e);
+    if (e.aborted)
+      return longint'(v) <= longint'(e.rotations);
+    return longint'(v) == longint'(e.rotations);
+  endfunction
+
+  function automatic void rotations_check(logic [31:0] v);
+    int low;
+    if (zero_allowed && v == 0)
+      return;
+    if (ends.size() == 0 && v == 0)
+      return;
+    low = (confirmed_pos < 0) ? 0 : confirmed_pos;
+    for (int pos = low; pos < ends.size(); pos++) begin
+      if (!ends[pos].cancelled && rotations_match(v, ends[pos]))
+        return;
+    end
+    fail($sformatf("ROTATIONS read %0d matches no treelet that ended recently (newest %0d rotations)", v,
+                   (ends.size() > 0) ? ends[$].rotations : 0));
+  endfunction
+
   function automatic void finish_treelet(treelet_c t, bit aborted);
     int missing;
     int wrong;
@@ -864,6 +889,7 @@
   bit have_previous = 0;
   int status_reads = 0;
   int cycles_reads = 0;
+  int rotations_reads = 0;
   int forwarded = 0;
   realtime status_timeout_ns = 1500.0;
 
@@ -955,8 +981,14 @@
       ADDR_ROTATIONS: begin
         if (p.write && !error)
           fail($sformatf("write to ROTATIONS answered without error: %s", packet_text(o)));
-        if (!p.write && state == 1 && (error || o.data != 0))
-          fail($sformatf("ROTATIONS read answered %s", packet_text(o)));
+        if (!p.write) begin
+          if (state == 1 && error)
+            fail($sformatf("ROTATIONS read answered with an error: %s", packet_text(o)));
+          if (!error) begin
+            rotations_reads++;
+            rotations_check(o.data);
+          end
+        end
       end
       default: begin
         if (!error)
@@ -1273,6 +1305,7 @@
     int pos;
     realtime limit;
     logic [31:0] value;
+    logic [31:0] rotations;
     pos = -1;
     foreach (ends[k])
       if (ends[k].number == t.number)
@@ -1297,7 +1330,13 @@
     end
     if (confirmed_pos == pos && pos == ends.size() - 1) begin
       ring_expect(0, ADDR_CYCLES, 0, 1, value);
-      $display("    STATUS %s, CYCLES %0d", status_text(confirmed_word), value);
+      ring_expect(0, ADDR_ROTATIONS, 0, 1, rotations);
+      $display("    STATUS %s, CYCLES %0d, ROTATIONS %0d", status_text(confirmed_word), value, rotations);
+      if (!rotations_match(rotations, ends[pos]) && ends[pos].aborted)
+        fail($sformatf("ROTATIONS of aborted treelet %0d read %0d, expected at most %0d", t.number, rotations,
+                       ends[pos].rotations));
+      else if (!rotations_match(rotations, ends[pos]))
+        fail($sformatf("ROTATIONS of treelet %0d read %0d, expected %0d", t.number, rotations, ends[pos].rotations));
     end
   endtask
 
@@ -2127,6 +2166,8 @@
     ring_expect(0, ADDR_CONFIG, 0, 1, value);
     ring_expect(0, ADDR_CONTROL, 0, 1, value);
     ring_expect(0, ADDR_ROTATIONS, 0, 1, value);
+    if (value != 0)
+      fail($sformatf("ROTATIONS read %0d before the first treelet", value));
     ring_expect(0, ADDR_STATUS, 0, 1, value);
     ring_expect(0, ADDR_CYCLES, 0, 1, value);
     ring_expect(1, ADDR_ID, 32'h1234, 2, value);
@@ -2234,6 +2275,7 @@
     int kept_pos;
     logic [31:0] kept_status;
     logic [31:0] kept_cycles;
+    logic [31:0] kept_rotations;
 
     check_ring_release();
 
@@ -2335,12 +2377,15 @@
     kept_pos = ends.size() - 1;
     ring_expect(0, ADDR_STATUS, 0, 1, kept_status);
     ring_expect(0, ADDR_CYCLES, 0, 1, kept_cycles);
+    ring_expect(0, ADDR_ROTATIONS, 0, 1, kept_rotations);
     if (confirmed_pos != kept_pos || kept_status != confirmed_word)
       fail($sformatf("STATUS did not settle on treelet %0d: %s", t.number, status_text(kept_status)));
     else if (!status_matches(kept_status, ends[kept_pos], epoch_offset[ends[kept_pos].epoch]))
       fail($sformatf("STATUS of treelet %0d read %s", t.number, status_text(kept_status)));
     if (longint'(kept_cycles) < ends[kept_pos].cycles - 1 || longint'(kept_cycles) > ends[kept_pos].cycles + 1)
       fail($sformatf("CYCLES of treelet %0d read %0d, expected %0d", t.number, kept_cycles, ends[kept_pos].cycles));
+    if (kept_rotations != 32'(ends[kept_pos].rotations))
+      fail($sformatf("ROTATIONS of treelet %0d read %0d, expected %0d", t.number, kept_rotations, ends[kept_pos].rotations));
     after = single_leaf("resets: ends just before a main reset");
     after.evaluate();
     after.queue_record(0);
@@ -2371,6 +2416,10 @@
       if (value != kept_cycles)
         fail($sformatf("CYCLES after a main reset cut its crossing read %0d, expected %0d of treelet %0d", value,
                        kept_cycles, t.number));
+      ring_expect(0, ADDR_ROTATIONS, 0, 1, value);
+      if (value != kept_rotations)
+        fail($sformatf("ROTATIONS after a main reset cut its crossing read %0d, expected %0d of treelet %0d", value,
+                       kept_rotations, t.number));
       wait_ring(6);
     end
     $display("    main reset %0.2f ns after tl_done of treelet %0d, held 40 ns; STATUS %s and CYCLES %0d of treelet %0d kept",
@@ -3269,7 +3318,8 @@
 
     wait_idle();
     wait_ring(4);
-    $display("RING %0d STATUS reads, %0d CYCLES reads, %0d packets forwarded", status_reads, cycles_reads, forwarded);
+    $display("RING %0d STATUS reads, %0d CYCLES reads, %0d ROTATIONS reads, %0d packets forwarded", status_reads,
+             cycles_reads, rotations_reads, forwarded);
     end_run();
   end
 
