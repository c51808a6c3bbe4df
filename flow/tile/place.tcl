source flow/common/platform.tcl
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/tile/settings.tcl
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)
set design $::env(DESIGN)

load_checkpoint $::env(STAGE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# SPARE CELLS
# The islands go in ahead of the timing-driven placement and are held where
# they are legalized, so that the logic settles round them.
source flow/common/spares.tcl
set spare_cells [insert_spares $spare_mix [expr {round($spare_cover_radius * $dbu)}] [expr {round($spare_bin * $dbu)}]]
detailed_placement
hold_spares $spare_cells $out/spares.txt

# TIMING-DRIVEN PLACEMENT
# Placement goes on from the first one, so the chains stitched from it stay short.
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. The design repair leaves
# port nets alone, so a root buffer goes next to the pin, and the repair then
# builds the tree below it.
set enable_pin [[ord::get_db_block] findBTerm scan_en]
set enable_box [$enable_pin getBBox]
insert_buffer -net scan_en -buffer_cell $scan_enable_buffer -buffer_name scan_en_root -net_name scan_en_tree \
  -location [list [expr {double([$enable_box xMin]) / $dbu}] [expr {double([$enable_box yMin]) / $dbu - 2.0}]]

# PORT BUFFERS
# Every switching port meets a buffer next to its pin, so the tile's pins
# present one known load and drive to the top.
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
