diff --git a/rtl/rfu_ring_station.sv b/rtl/rfu_ring_station.sv
index 0bc65b7..eb5b377 100644
--- a/rtl/rfu_ring_station.sv
+++ b/rtl/rfu_ring_station.sv
@@ -37,7 +37,8 @@ module rfu_ring_station (
   input  logic        status_aborted,
   input  logic [2:0]  status_flags,
   input  logic [9:0]  status_index,
-  input  logic [31:0] status_cycles
+  input  logic [31:0] status_cycles,
+  input  logic [15:0] status_rotations
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5246_5501;
@@ -66,6 +67,7 @@ module rfu_ring_station (
   logic        status_ack;
   logic [21:0] status_ring;
   logic [31:0] cycles_ring;
+  logic [15:0] rotations_ring;
 
   // Main-side state
   logic        ring_in_reset;
@@ -81,8 +83,10 @@ module rfu_ring_station (
   logic [2:0]  newest_flags;
   logic [9:0]  newest_index;
   logic [31:0] newest_cycles;
+  logic [15:0] newest_rotations;
   logic [21:0] status_hold;
   logic [31:0] cycles_hold;
+  logic [15:0] rotations_hold;
 
   // Ring-side decode
   logic        request;
@@ -90,6 +94,7 @@ module rfu_ring_station (
   logic        is_control;
   logic        is_status;
   logic        is_cycles;
+  logic        is_rotations;
   logic        main_register;
   logic        writable;
   logic        known;
@@ -177,7 +182,8 @@ module rfu_ring_station (
   assign is_control = ring_in_address == ADDRESS_CONTROL;
   assign is_status = ring_in_address == ADDRESS_STATUS;
   assign is_cycles = ring_in_address == ADDRESS_CYCLES;
-  assign main_register = is_config | is_control | is_status | is_cycles;
+  assign is_rotations = ring_in_address == ADDRESS_ROTATIONS;
+  assign main_register = is_config | is_control | is_status | is_cycles | is_rotations;
   assign writable = is_config | is_control;
   assign known = ring_in_address <= ADDRESS_ROTATIONS;
   assign command_busy = command_req | command_ack_ring;
@@ -190,6 +196,7 @@ module rfu_ring_station (
       ADDRESS_CONFIG: read_data = {31'd0, config_ring};
       ADDRESS_STATUS: read_data = {10'd0, status_ring};
       ADDRESS_CYCLES: read_data = cycles_ring;
+      ADDRESS_ROTATIONS: read_data = {16'd0, rotations_ring};
       default: read_data = '0;
     endcase
   end
@@ -295,6 +302,7 @@ module rfu_ring_station (
       newest_flags <= status_flags;
       newest_index <= status_index;
       newest_cycles <= status_cycles;
+      newest_rotations <= status_rotations;
     end
   end
 
@@ -329,6 +337,7 @@ module rfu_ring_station (
     if (status_start) begin
       status_hold <= {newest_index, newest_flags, newest_aborted, sequence_number};
       cycles_hold <= newest_cycles;
+      rotations_hold <= newest_rotations;
     end
   end
 
@@ -349,9 +358,11 @@ module rfu_ring_station (
     if (ring_rst) begin
       status_ring <= '0;
       cycles_ring <= '0;
+      rotations_ring <= '0;
     end else if (status_take) begin
       status_ring <= status_hold;
       cycles_ring <= cycles_hold;
+      rotations_ring <= rotations_hold;
     end
   end
 
diff --git a/rtl/rfu_top.sv b/rtl/rfu_top.sv
index e8be617..c4fcee4 100644
--- a/rtl/rfu_top.sv
+++ b/rtl/rfu_top.sv
@@ -157,6 +157,8 @@ module rfu_top
   logic [2:0]            status_flags;
   logic [INDEX_BITS-1:0] status_index;
   logic [31:0]           status_cycles;
+  logic [15:0]           status_rotations;
+  logic [1:0]            full_write;
   logic                  busy;
   logic                  done;
   logic                  root_landed;
@@ -227,7 +229,9 @@ module rfu_top
     .status_aborted (status_aborted),
     .status_flags   (status_flags),
     .status_index   (status_index),
-    .status_cycles  (status_cycles)
+    .status_cycles  (status_cycles),
+    .full_write     (full_write),
+    .status_rotations (status_rotations)
   );
 
   // Outputs read 0 from the moment rst_n falls. The west and east ports get
@@ -383,6 +387,12 @@ module rfu_top
       assign slice_wr_box[S * BOX_BITS +: BOX_BITS] = half_wr_box[half][j * BOX_BITS +: BOX_BITS];
       assign slice_wr_link[S * LINK_BITS +: LINK_BITS] = half_wr_link[half][j * LINK_BITS +: LINK_BITS];
     end
+
+    // Applied rotations. A half sends the ops of one result at a time, and a
+    // result has one FULL op, so each half makes at most one FULL write a
+    // cycle.
+    assign full_write[half] = (half_wr_valid[half][0] & (half_wr_kind[half][0 +: 3] == OP_FULL))
+                            | (half_wr_valid[half][1] & (half_wr_kind[half][3 +: 3] == OP_FULL));
   end
 
   assign launch_allow = &half_launch_allow;
@@ -754,7 +764,8 @@ module rfu_top
     .status_aborted    (status_aborted),
     .status_flags      (status_flags),
     .status_index      (status_index),
-    .status_cycles     (status_cycles)
+    .status_cycles     (status_cycles),
+    .status_rotations  (status_rotations)
   );
 
   // Top chains are stitched after synthesis
diff --git a/rtl/rfu_top_control.sv b/rtl/rfu_top_control.sv
index ce89b12..c8947ed 100644
--- a/rtl/rfu_top_control.sv
+++ b/rtl/rfu_top_control.sv
@@ -38,7 +38,10 @@ module rfu_top_control
   output logic                          status_aborted,
   output logic [2:0]                    status_flags,
   output logic [INDEX_BITS-1:0]         status_index,
-  output logic [31:0]                   status_cycles
+  output logic [31:0]                   status_cycles,
+
+  input  logic [1:0]                    full_write,
+  output logic [15:0]                   status_rotations
 );
 
   // The slices report idle from a flop, two cycles behind a lane op.
@@ -177,6 +180,28 @@ module rfu_top_control
     end
   end
 
+  // Rotation count from the accepted tl_start, one per FULL write. The
+  // write halves sit in the north and south strips, so their flags are
+  // registered before the add.
+  logic [1:0]  full_seen;
+  logic [15:0] rotations;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      full_seen <= '0;
+    end else begin
+      full_seen <= full_write;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (start) begin
+      rotations <= '0;
+    end else if (|full_seen) begin
+      rotations <= rotations + 16'(full_seen[0]) + 16'(full_seen[1]);
+    end
+  end
+
   // First offending index, lowest slice first
   always_comb begin
     error_found = 1'b0;
@@ -235,5 +260,6 @@ module rfu_top_control
   assign status_flags = {flag_start, flag_over, flag_dup};
   assign status_index = first_index;
   assign status_cycles = cycles;
+  assign status_rotations = rotations;
 
 endmodule
