diff --git a/rtl/top/epc_ring_node.sv b/rtl/top/epc_ring_node.sv
index da05558..52cc13d 100644
--- a/rtl/top/epc_ring_node.sv
+++ b/rtl/top/epc_ring_node.sv
@@ -363,8 +363,6 @@ module epc_ring_node
       if (starved) begin
         starved_low_q <= starved_low_q + 16'd1;
         starved_low_full_q <= starved_low_q == 16'hfffe;
-        if (starved_low_full_q)
-          starved_high_q <= starved_high_q + 16'd1;
       end
     end
   end
