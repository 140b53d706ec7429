--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -154,11 +154,13 @@
 
   assign write_lane_enable  = access_write & (access_addr == REG_LANE_ENABLE);
   assign write_block_format = access_write & (access_addr == REG_BLOCK_FORMAT);
-  assign clear_treelet      = access_write & (access_addr == REG_TREELET_COUNT);
-  assign clear_node         = access_write & (access_addr == REG_NODE_COUNT);
-  assign clear_block        = access_write & (access_addr == REG_BLOCK_COUNT);
-  assign clear_error        = access_write & (access_addr == REG_ERROR_COUNT);
-  assign clear_stall        = access_write & (access_addr == REG_STALL_COUNT);
+
+  // A read clears a counter as well, at the edge that takes its read data.
+  assign clear_treelet      = (state == ACCESS) & (access_addr == REG_TREELET_COUNT);
+  assign clear_node         = (state == ACCESS) & (access_addr == REG_NODE_COUNT);
+  assign clear_block        = (state == ACCESS) & (access_addr == REG_BLOCK_COUNT);
+  assign clear_error        = (state == ACCESS) & (access_addr == REG_ERROR_COUNT);
+  assign clear_stall        = (state == ACCESS) & (access_addr == REG_STALL_COUNT);
 
   // Controls
   always_ff @(posedge clk) begin
@@ -176,48 +178,63 @@
     end
   end
 
-  // Counters. A write clears a counter and wins over an event in the same
-  // cycle (interface 5).
+  // Counters. An access clears a counter, and the event of the clearing cycle
+  // counts in the new value, so that the reads of a run add up to its total.
   always_ff @(posedge clk) begin
-    if (rst | clear_treelet) begin
+    if (rst) begin
       treelet_count <= '0;
     end
+    else if (clear_treelet) begin
+      treelet_count <= 32'(treelet_event);
+    end
     else if (treelet_event) begin
       treelet_count <= treelet_count + 32'd1;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (rst | clear_node) begin
+    if (rst) begin
       node_count <= '0;
     end
+    else if (clear_node) begin
+      node_count <= 32'(node_event);
+    end
     else if (node_event) begin
       node_count <= node_count + 32'd1;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (rst | clear_block) begin
+    if (rst) begin
       block_count <= '0;
     end
+    else if (clear_block) begin
+      block_count <= 32'(block_event);
+    end
     else if (block_event) begin
       block_count <= block_count + 32'd1;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (rst | clear_error) begin
+    if (rst) begin
       error_count <= '0;
     end
+    else if (clear_error) begin
+      error_count <= 32'(error_increment);
+    end
     else begin
       error_count <= error_count + 32'(error_increment);
     end
   end
 
   always_ff @(posedge clk) begin
-    if (rst | clear_stall) begin
+    if (rst) begin
       stall_count <= '0;
     end
+    else if (clear_stall) begin
+      stall_count <= 32'(stall_event);
+    end
     else if (stall_event) begin
       stall_count <= stall_count + 32'd1;
     end
