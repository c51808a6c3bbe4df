source flow/common/platform.tcl
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/cluster/settings.tcl
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)
set design $::env(DESIGN)

load_checkpoint $::env(STAGE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}

# TIMING-DRIVEN PLACEMENT
# Placement goes on from the first one, so the chains stitched from it stay short.
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement

# SCAN ENABLE TREE
# The pin is on the south edge, so the root buffer goes just north of it and
# the repair builds the tree below it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set enable_box [[$block findBTerm scan_en] getBBox]
insert_buffer -net scan_en -buffer_cell $scan_enable_buffer -buffer_name scan_en_root -net_name scan_en_tree \
  -location [list [expr {double([$enable_box xMin]) / $dbu}] [expr {double([$enable_box yMax]) / $dbu + 2.0}]]

# PORT BUFFERS
# Every switching port meets a buffer next to its pin, as at the tile, so
# the chip top sees one known load and drive at each pin.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# DESIGN RULES
repair_design
source flow/common/supply.tcl

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# CHECKS
check_constrained $out/check_setup.rpt
check_macros
check_placement -verbose -report_file_name $out/check_placement.rpt
check_supplies VDD VSS

report_worst_slack -max
report_tns
report_design_area

# CHECKPOINT
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [list $tap_cell] $out/$design.v
