diff --git a/rtl/top/epc_ring_node.sv b/rtl/top/epc_ring_node.sv
index da05558..bbd6fc3 100644
--- a/rtl/top/epc_ring_node.sv
+++ b/rtl/top/epc_ring_node.sv
@@ -321,7 +321,7 @@ module epc_ring_node
   assign is_sram = (req_addr_q[15:13] == 3'b100) & (sram_index < 3'd5);
   assign refuse_address = ~(is_ctrl | is_length | is_status | is_cycles | is_starved | is_sram)
                           | ((is_cycles | is_starved) & req_write_q);
-  assign refuse_running = ~cluster_idle & (is_sram | (is_length & req_write_q));
+  assign refuse_running = ~cluster_idle & (is_sram | is_starved | (is_length & req_write_q));
   assign sram_start = request & is_sram & cluster_idle & (~req_write_q | (sram_word == 2'd3));
   assign register_write = request & req_write_q & ~refuse_address & ~refuse_running;
   assign buffer_write = register_write & is_sram & (sram_word != 2'd3);
