diff --git a/rtl/top/epc_ring_node.sv b/rtl/top/epc_ring_node.sv
index da05558..828bea0 100644
--- a/rtl/top/epc_ring_node.sv
+++ b/rtl/top/epc_ring_node.sv
@@ -320,7 +320,7 @@ module epc_ring_node
   assign is_starved = req_addr_q == 16'h0004;
   assign is_sram = (req_addr_q[15:13] == 3'b100) & (sram_index < 3'd5);
   assign refuse_address = ~(is_ctrl | is_length | is_status | is_cycles | is_starved | is_sram)
-                          | ((is_cycles | is_starved) & req_write_q);
+                          | (is_cycles & req_write_q);
   assign refuse_running = ~cluster_idle & (is_sram | (is_length & req_write_q));
   assign sram_start = request & is_sram & cluster_idle & (~req_write_q | (sram_word == 2'd3));
   assign register_write = request & req_write_q & ~refuse_address & ~refuse_running;
