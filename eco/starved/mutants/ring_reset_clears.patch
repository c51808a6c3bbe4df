diff --git a/rtl/top/epc_ring_node.sv b/rtl/top/epc_ring_node.sv
index da05558..a25dcd5 100644
--- a/rtl/top/epc_ring_node.sv
+++ b/rtl/top/epc_ring_node.sv
@@ -366,6 +366,11 @@ module epc_ring_node
         if (starved_low_full_q)
           starved_high_q <= starved_high_q + 16'd1;
       end
+      if (!ring_rst_step_n) begin
+        starved_low_q <= '0;
+        starved_high_q <= '0;
+        starved_low_full_q <= 1'b0;
+      end
     end
   end
 
