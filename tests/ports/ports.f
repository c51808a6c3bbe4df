rtl/epc_pkg.sv
rtl/common/epc_clock_gate.sv
rtl/common/epc_reset_sync.sv
rtl/common/epc_sync.sv
rtl/tile/epc_bcast_select.sv
rtl/tile/epc_decode.sv
rtl/tile/epc_execute.sv
rtl/tile/epc_multiply.sv
rtl/tile/epc_operand.sv
rtl/tile/epc_stack.sv
rtl/tile/epc_tile.sv
rtl/top/epc_imem.sv
rtl/top/epc_input_fifo.sv
rtl/top/epc_ring_node.sv
rtl/top/epc_cluster.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram_256x128.sv
tests/ports/epc_ports_tb.sv
