diff --git a/rtl/top/epc_ring_node.sv b/rtl/top/epc_ring_node.sv
index da05558..c51ab2d 100644
--- a/rtl/top/epc_ring_node.sv
+++ b/rtl/top/epc_ring_node.sv
@@ -346,8 +346,6 @@ module epc_ring_node
       cycles_low_q <= '0;
       cycles_high_q <= '0;
       cycles_low_full_q <= 1'b0;
-      starved_low_q <= '0;
-      starved_high_q <= '0;
       starved_low_full_q <= 1'b0;
     end else begin
       if (register_write & is_ctrl)
