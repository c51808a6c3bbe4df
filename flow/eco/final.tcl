source flow/common/platform.tcl
source flow/cluster/settings.tcl
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)

# The DEF is written from a fresh read of the routed database, so it holds
# the wires exactly as they were saved. Make splices it with 1.1's layout
# into final.def.
read_db $::env(STAGE_IN)

# LAYOUT
write_def $out/routed.def

# NETLIST
# Taps, fillers and decaps carry no logic and stay out of the netlist.
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $out/final.v
