diff --git a/rtl/top/epc_cluster.sv b/rtl/top/epc_cluster.sv
index 19a48f7..4a3bd60 100644
--- a/rtl/top/epc_cluster.sv
+++ b/rtl/top/epc_cluster.sv
@@ -342,13 +342,8 @@ module epc_cluster
   logic starved_part_q;
 
   always_ff @(posedge step_clk) begin
-    if (!step_rst_n) begin
-      starved_q <= 1'b0;
-      starved_part_q <= 1'b0;
-    end else begin
-      starved_q <= running_next & short;
-      starved_part_q <= starved_q;
-    end
+    starved_q <= running_next & short;
+    starved_part_q <= starved_q;
   end
 
   // STAGING
