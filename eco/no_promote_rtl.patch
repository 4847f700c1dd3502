diff --git a/rtl/slc_config.sv b/rtl/slc_config.sv
index 1018b9b..f254ed6 100644
--- a/rtl/slc_config.sv
+++ b/rtl/slc_config.sv
@@ -37,6 +37,7 @@ module slc_config
   output logic [9*SET_MASK_BITS-1:0] set_mask,
   output logic [2*SLICE_MASK_BITS-1:0] slice_mask,
   output logic [PARTS*WAYS-1:0] way_mask,
+  output logic [PARTS-1:0] no_promote,
   output logic command_valid,
   output logic [5:0] command,
 
@@ -112,6 +113,7 @@ module slc_config
       set_mask <= '0;
       slice_mask <= '0;
       way_mask <= '1;
+      no_promote <= '0;
       walk_command <= '0;
       write_count <= '0;
       command_count <= '0;
@@ -120,6 +122,9 @@ module slc_config
       if ((captured_index == INDEX_CTRL) & captured_data[0]) begin
         enable <= 1'b1;
       end
+      if (captured_index == INDEX_CTRL) begin
+        no_promote <= captured_data[11:8];
+      end
       if (command_valid) begin
         walk_command <= command;
         command_count <= command_count + 1'b1;
diff --git a/rtl/slc_pipe.sv b/rtl/slc_pipe.sv
index 80c16b8..61191cb 100644
--- a/rtl/slc_pipe.sv
+++ b/rtl/slc_pipe.sv
@@ -15,6 +15,7 @@ module slc_pipe
 
   // configuration, registered in the slice
   input logic [PARTS*WAYS-1:0] way_mask,
+  input logic [PARTS-1:0] no_promote,
   input logic [SET_BITS*SET_MASK_BITS-1:0] set_mask,
   input logic [SLICE_BITS*SLICE_MASK_BITS-1:0] slice_mask,
 
@@ -398,6 +399,7 @@ module slc_pipe
     .pipe_index(pipe_index),
     .set_mask(set_mask),
     .slice_mask(slice_mask),
+    .no_promote(no_promote),
     .compare_valid(compare_valid),
     .compare_flush(compare_flush),
     .compare_client(compare_client),
diff --git a/rtl/slc_pipe_compare.sv b/rtl/slc_pipe_compare.sv
index 9db1fc2..fe5b8f2 100644
--- a/rtl/slc_pipe_compare.sv
+++ b/rtl/slc_pipe_compare.sv
@@ -14,6 +14,7 @@ module slc_pipe_compare
   input logic pipe_index,
   input logic [SET_BITS*SET_MASK_BITS-1:0] set_mask,
   input logic [SLICE_BITS*SLICE_MASK_BITS-1:0] slice_mask,
+  input logic [PARTS-1:0] no_promote,
 
   // from stage T
   input logic compare_valid,
@@ -356,7 +357,7 @@ module slc_pipe_compare
   assign hit = any_match & (is_clean_invalidate | (missing == 2'b00));
   assign invalidate = (is_clean_invalidate & any_match) | (compare_flush & flush_hit);
   assign change = allocate | invalidate | (read_or_write & any_match & ((missing != 2'b00) | (is_write & ((sectors & ~old_dirty) != 2'b00))));
-  assign promote = (read_or_write & (any_match | allocate)) | (is_read_no_alloc & hit);
+  assign promote = ((read_or_write & (any_match | allocate)) | (is_read_no_alloc & hit)) & !no_promote[compare_part];
 
   // new entry
   assign new_valid = any_match ? (old_valid | sectors) : sectors;
diff --git a/rtl/slc_ring_node.sv b/rtl/slc_ring_node.sv
index 36db72d..901ddb8 100644
--- a/rtl/slc_ring_node.sv
+++ b/rtl/slc_ring_node.sv
@@ -48,7 +48,8 @@ module slc_ring_node
   input logic [15:0] copy_parity_count,
   input logic [9*SET_MASK_BITS-1:0] copy_set_mask,
   input logic [2*SLICE_MASK_BITS-1:0] copy_slice_mask,
-  input logic [PARTS*WAYS-1:0] copy_way_mask
+  input logic [PARTS*WAYS-1:0] copy_way_mask,
+  input logic [PARTS-1:0] copy_no_promote
 );
 
   localparam logic [7:0] WINDOW = 8'h5C;
@@ -105,7 +106,10 @@ module slc_ring_node
   always_comb begin
     read_word = '0;
     case (index)
-      INDEX_CTRL: read_word[0] = copy_enable;
+      INDEX_CTRL: begin
+        read_word[0] = copy_enable;
+        read_word[11:8] = copy_no_promote;
+      end
       INDEX_STATUS: read_word = status_word;
       INDEX_WALK_CMD: read_word[5:0] = copy_command;
       INDEX_REMAP: read_word[2*SLICES-1:0] = copy_remap;
diff --git a/rtl/slc_slice.sv b/rtl/slc_slice.sv
index e1bb1be..8401de9 100644
--- a/rtl/slc_slice.sv
+++ b/rtl/slc_slice.sv
@@ -12,6 +12,7 @@ module slc_slice (
   input logic [slc_pkg::PARTS*slc_pkg::WAYS-1:0] cfg_way_mask,
   input logic [9*slc_pkg::SET_MASK_BITS-1:0] cfg_set_mask,
   input logic [2*slc_pkg::SLICE_MASK_BITS-1:0] cfg_slice_mask,
+  input logic [slc_pkg::PARTS-1:0] cfg_no_promote,
 
   // pipe 0 request lanes
   input logic lane0_p0_valid,
@@ -101,6 +102,7 @@ module slc_slice (
   logic [slc_pkg::PARTS*slc_pkg::WAYS-1:0] way_mask;
   logic [9*slc_pkg::SET_MASK_BITS-1:0] set_mask;
   logic [2*slc_pkg::SLICE_MASK_BITS-1:0] slice_mask;
+  logic [slc_pkg::PARTS-1:0] no_promote;
   logic [1:0] pipe_init_done;
   logic [1:0] pipe_idle;
   logic [1:0] pipe_res_valid;
@@ -113,6 +115,7 @@ module slc_slice (
     way_mask <= cfg_way_mask;
     set_mask <= cfg_set_mask;
     slice_mask <= cfg_slice_mask;
+    no_promote <= cfg_no_promote;
   end
 
   // pipe 0 (even sets)
@@ -124,6 +127,7 @@ module slc_slice (
     .way_mask(way_mask),
     .set_mask(set_mask),
     .slice_mask(slice_mask),
+    .no_promote(no_promote),
     .lane0_valid(lane0_p0_valid),
     .lane0_client(lane0_p0_client),
     .lane0_addr(lane0_p0_addr),
@@ -173,6 +177,7 @@ module slc_slice (
     .way_mask(way_mask),
     .set_mask(set_mask),
     .slice_mask(slice_mask),
+    .no_promote(no_promote),
     .lane0_valid(lane0_p1_valid),
     .lane0_client(lane0_p1_client),
     .lane0_addr(lane0_p1_addr),
diff --git a/rtl/slc_status_copy.sv b/rtl/slc_status_copy.sv
index 217b20f..a3357c5 100644
--- a/rtl/slc_status_copy.sv
+++ b/rtl/slc_status_copy.sv
@@ -35,6 +35,7 @@ module slc_status_copy
   input logic [9*SET_MASK_BITS-1:0] set_mask,
   input logic [2*SLICE_MASK_BITS-1:0] slice_mask,
   input logic [PARTS*WAYS-1:0] way_mask,
+  input logic [PARTS-1:0] no_promote,
 
   // copy
   output logic copy_valid,
@@ -52,7 +53,8 @@ module slc_status_copy
   output logic [15:0] copy_parity_count,
   output logic [9*SET_MASK_BITS-1:0] copy_set_mask,
   output logic [2*SLICE_MASK_BITS-1:0] copy_slice_mask,
-  output logic [PARTS*WAYS-1:0] copy_way_mask
+  output logic [PARTS*WAYS-1:0] copy_way_mask,
+  output logic [PARTS-1:0] copy_no_promote
 );
 
   logic refresh_request_sync;
@@ -108,6 +110,7 @@ module slc_status_copy
       copy_set_mask <= set_mask;
       copy_slice_mask <= slice_mask;
       copy_way_mask <= way_mask;
+      copy_no_promote <= no_promote;
       copy_write_count <= snapshot_write_count;
     end
   end
diff --git a/rtl/slc_top.sv b/rtl/slc_top.sv
index 924fc78..9b69e55 100644
--- a/rtl/slc_top.sv
+++ b/rtl/slc_top.sv
@@ -299,6 +299,7 @@ module slc_top (
   logic [9*SET_MASK_BITS-1:0] set_mask;
   logic [2*SLICE_MASK_BITS-1:0] slice_mask;
   logic [PARTS*WAYS-1:0] way_mask;
+  logic [PARTS-1:0] no_promote;
   logic command_valid;
   logic [5:0] command;
 
@@ -341,6 +342,7 @@ module slc_top (
   logic [9*SET_MASK_BITS-1:0] copy_set_mask;
   logic [2*SLICE_MASK_BITS-1:0] copy_slice_mask;
   logic [PARTS*WAYS-1:0] copy_way_mask;
+  logic [PARTS-1:0] copy_no_promote;
 
   // Each reset also clears the far end of every crossing, through a
   // synchronizer in the other domain.
@@ -556,6 +558,7 @@ module slc_top (
     .set_mask(set_mask),
     .slice_mask(slice_mask),
     .way_mask(way_mask),
+    .no_promote(no_promote),
     .command_valid(command_valid),
     .command(command),
     .snapshot_init_done(snapshot_init_done),
@@ -595,6 +598,7 @@ module slc_top (
     .set_mask(set_mask),
     .slice_mask(slice_mask),
     .way_mask(way_mask),
+    .no_promote(no_promote),
     .copy_valid(copy_valid),
     .copy_current(copy_current),
     .copy_init_done(copy_init_done),
@@ -610,7 +614,8 @@ module slc_top (
     .copy_parity_count(copy_parity_count),
     .copy_set_mask(copy_set_mask),
     .copy_slice_mask(copy_slice_mask),
-    .copy_way_mask(copy_way_mask)
+    .copy_way_mask(copy_way_mask),
+    .copy_no_promote(copy_no_promote)
   );
 
   // ring node
@@ -650,7 +655,8 @@ module slc_top (
     .copy_parity_count(copy_parity_count),
     .copy_set_mask(copy_set_mask),
     .copy_slice_mask(copy_slice_mask),
-    .copy_way_mask(copy_way_mask)
+    .copy_way_mask(copy_way_mask),
+    .copy_no_promote(copy_no_promote)
   );
 
   // slice clock gates
@@ -677,6 +683,7 @@ module slc_top (
     .cfg_way_mask(way_mask),
     .cfg_set_mask(set_mask),
     .cfg_slice_mask(slice_mask),
+    .cfg_no_promote(no_promote),
     .lane0_p0_valid(lane0_valid[0]),
     .lane0_p0_client(lane0_client[0]),
     .lane0_p0_addr(lane0_addr[0]),
@@ -762,6 +769,7 @@ module slc_top (
     .cfg_way_mask(way_mask),
     .cfg_set_mask(set_mask),
     .cfg_slice_mask(slice_mask),
+    .cfg_no_promote(no_promote),
     .lane0_p0_valid(lane0_valid[2]),
     .lane0_p0_client(lane0_client[2]),
     .lane0_p0_addr(lane0_addr[2]),
@@ -847,6 +855,7 @@ module slc_top (
     .cfg_way_mask(way_mask),
     .cfg_set_mask(set_mask),
     .cfg_slice_mask(slice_mask),
+    .cfg_no_promote(no_promote),
     .lane0_p0_valid(lane0_valid[4]),
     .lane0_p0_client(lane0_client[4]),
     .lane0_p0_addr(lane0_addr[4]),
@@ -932,6 +941,7 @@ module slc_top (
     .cfg_way_mask(way_mask),
     .cfg_set_mask(set_mask),
     .cfg_slice_mask(slice_mask),
+    .cfg_no_promote(no_promote),
     .lane0_p0_valid(lane0_valid[6]),
     .lane0_p0_client(lane0_client[6]),
     .lane0_p0_addr(lane0_addr[6]),
