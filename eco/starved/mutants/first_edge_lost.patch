diff --git a/rtl/top/epc_cluster.sv b/rtl/top/epc_cluster.sv
index 19a48f7..45e0a7b 100644
--- a/rtl/top/epc_cluster.sv
+++ b/rtl/top/epc_cluster.sv
@@ -346,7 +346,7 @@ module epc_cluster
       starved_q <= 1'b0;
       starved_part_q <= 1'b0;
     end else begin
-      starved_q <= running_next & short;
+      starved_q <= running_next & short & stall_q;
       starved_part_q <= starved_q;
     end
   end
