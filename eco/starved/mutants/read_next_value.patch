diff --git a/rtl/top/epc_ring_node.sv b/rtl/top/epc_ring_node.sv
index da05558..e38dd4d 100644
--- a/rtl/top/epc_ring_node.sv
+++ b/rtl/top/epc_ring_node.sv
@@ -380,7 +380,7 @@ module epc_ring_node
     if (is_cycles)
       read_value = {cycles_high_q, cycles_low_q};
     if (is_starved)
-      read_value = {starved_high_q, starved_low_q};
+      read_value = {starved_high_q, starved_low_q} + 32'(starved);
   end
 
   assign ctrl_run = ctrl_run_q;
