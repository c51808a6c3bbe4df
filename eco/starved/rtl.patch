diff --git a/rtl/top/epc_cluster.sv b/rtl/top/epc_cluster.sv
index 412f2b5..19a48f7 100644
--- a/rtl/top/epc_cluster.sv
+++ b/rtl/top/epc_cluster.sv
@@ -335,6 +335,22 @@ module epc_cluster
     end
   end
 
+  // EMPTY-LANE STALLS
+  // starved_q is stall_q's empty-lane cause alone, and starved_part_q is high
+  // ahead of each edge that an empty lane keeps from the gated registers.
+  logic starved_q;
+  logic starved_part_q;
+
+  always_ff @(posedge step_clk) begin
+    if (!step_rst_n) begin
+      starved_q <= 1'b0;
+      starved_part_q <= 1'b0;
+    end else begin
+      starved_q <= running_next & short;
+      starved_part_q <= starved_q;
+    end
+  end
+
   // STAGING
   // step_last_q marks the last step of an emulated cycle from stage1 (bit 0)
   // through the tile stages I to W (bits 2 to 6).
@@ -533,6 +549,7 @@ module epc_cluster
     .cluster_idle(cluster_idle),
     .running(sts_running_q),
     .stalled(sts_stalled_q),
+    .starved(starved_part_q),
     .overflow(lane_overflow),
     .cycle_done(sts_cycle_done_q),
     .step_word(step_word),
diff --git a/rtl/top/epc_ring_node.sv b/rtl/top/epc_ring_node.sv
index 5d26170..da05558 100644
--- a/rtl/top/epc_ring_node.sv
+++ b/rtl/top/epc_ring_node.sv
@@ -23,6 +23,7 @@ module epc_ring_node
   input  logic                  cluster_idle,     // stopped, and not starting on this edge
   input  logic                  running,
   input  logic                  stalled,
+  input  logic                  starved,          // the next edge is frozen by an empty lane
   input  logic [LANES-1:0]      overflow,
   input  logic                  cycle_done,
   input  logic [639:0]          step_word,
@@ -302,6 +303,7 @@ module epc_ring_node
   logic       is_length;
   logic       is_status;
   logic       is_cycles;
+  logic       is_starved;
   logic       is_sram;
   logic       refuse_address;
   logic       refuse_running;
@@ -315,21 +317,26 @@ module epc_ring_node
   assign is_length = req_addr_q == 16'h0001;
   assign is_status = req_addr_q == 16'h0002;
   assign is_cycles = req_addr_q == 16'h0003;
+  assign is_starved = req_addr_q == 16'h0004;
   assign is_sram = (req_addr_q[15:13] == 3'b100) & (sram_index < 3'd5);
-  assign refuse_address = ~(is_ctrl | is_length | is_status | is_cycles | is_sram) | (is_cycles & req_write_q);
+  assign refuse_address = ~(is_ctrl | is_length | is_status | is_cycles | is_starved | is_sram)
+                          | ((is_cycles | is_starved) & req_write_q);
   assign refuse_running = ~cluster_idle & (is_sram | (is_length & req_write_q));
   assign sram_start = request & is_sram & cluster_idle & (~req_write_q | (sram_word == 2'd3));
   assign register_write = request & req_write_q & ~refuse_address & ~refuse_running;
   assign buffer_write = register_write & is_sram & (sram_word != 2'd3);
 
   // REGISTERS
-  // CYCLES counts in two halves, and the carry into the upper half is known
-  // one count ahead, so the increment stays short.
+  // CYCLES and STARVED count in two halves, and the carry into the upper
+  // half is known one count ahead, so the increment stays short.
   logic        ctrl_run_q;
   logic [7:0]  length_q;
   logic [15:0] cycles_low_q;
   logic [15:0] cycles_high_q;
   logic        cycles_low_full_q;         // cycles_low_q is all ones
+  logic [15:0] starved_low_q;
+  logic [15:0] starved_high_q;
+  logic        starved_low_full_q;        // starved_low_q is all ones
   logic [31:0] read_value;
 
   always_ff @(posedge step_clk) begin
@@ -339,6 +346,9 @@ module epc_ring_node
       cycles_low_q <= '0;
       cycles_high_q <= '0;
       cycles_low_full_q <= 1'b0;
+      starved_low_q <= '0;
+      starved_high_q <= '0;
+      starved_low_full_q <= 1'b0;
     end else begin
       if (register_write & is_ctrl)
         ctrl_run_q <= req_data_q[0];
@@ -350,6 +360,12 @@ module epc_ring_node
         if (cycles_low_full_q)
           cycles_high_q <= cycles_high_q + 16'd1;
       end
+      if (starved) begin
+        starved_low_q <= starved_low_q + 16'd1;
+        starved_low_full_q <= starved_low_q == 16'hfffe;
+        if (starved_low_full_q)
+          starved_high_q <= starved_high_q + 16'd1;
+      end
     end
   end
 
@@ -363,6 +379,8 @@ module epc_ring_node
       read_value[7:0] = {overflow, 2'b00, stalled, running};
     if (is_cycles)
       read_value = {cycles_high_q, cycles_low_q};
+    if (is_starved)
+      read_value = {starved_high_q, starved_low_q};
   end
 
   assign ctrl_run = ctrl_run_q;
