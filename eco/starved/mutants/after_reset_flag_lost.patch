diff --git a/rtl/top/epc_ring_node.sv b/rtl/top/epc_ring_node.sv
index da05558..8aad379 100644
--- a/rtl/top/epc_ring_node.sv
+++ b/rtl/top/epc_ring_node.sv
@@ -95,7 +95,7 @@ module epc_ring_node
   // so a ring reset alone leaves it as it is.
   always_ff @(posedge ring_clk) begin
     if (!step_rst_ring_n)
-      step_reset_seen_q <= 1'b1;
+      step_reset_seen_q <= 1'b0;
     else if (refuse_after_reset)
       step_reset_seen_q <= 1'b0;
   end
