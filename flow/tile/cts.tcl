source flow/common/platform.tcl
source flow/common/load.tcl
source flow/tile/settings.tcl
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)
set design $::env(DESIGN)

load_checkpoint_corners $::env(STAGE_IN) $liberty_ss $liberty_ff
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROOT CLOCK GATE
# The root gate sits in the top row right below the step_clk pin, so the
# tree starts at the gate and not at the pin. The stall flop that drives its
# enable is left to the placer and joins the tree as a leaf.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_gate [$block findInst $root_gate_name]
set clock_pin [[$block findBTerm step_clk] getBBox]
set core [$block getCoreArea]
set gate_width [expr {double([[$root_gate getMaster] getWidth]) / $dbu}]
set gate_x [expr {$site_width * round((double([$clock_pin xMin] + [$clock_pin xMax]) / 2 / $dbu - $gate_width / 2) / $site_width)}]
set gate_y [expr {double([$core yMax]) / $dbu - $row_height}]
place_inst -name $root_gate_name -location [list $gate_x $gate_y]
detailed_placement
$root_gate setPlacementStatus FIRM

# SPARE FLOPS
# The tree moves the spare flops' clock pins onto its buffers, so they are
# free while it is built and held again after it.
set spare_flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_*_dff_*]
foreach name $spare_flops {
  [$block findInst $name] setDoNotTouch 0
}

# CLOCK TREE
# Clock wires are estimated as M5, the layer that carries the trunks. The skew
# and slew bounds of the settings reach the tree builder through the flow's
# clock tree hook, where the tool takes them.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set clock_tree_options {}
if {[info exists ::env(CLOCK_TREE_HOOK)]} {
  source $::env(CLOCK_TREE_HOOK)
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size {*}$clock_tree_options
foreach name $spare_flops {
  [$block findInst $name] setDoNotTouch 1
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival, which only exists once
# the tree is built, so the SDC is read again.
set ::clock_tree_built 1
read_constraints $::env(DESIGN_SDC)

report_clock_latency -clock step_clk > $out/latency.rpt
report_clock_skew -clock step_clk >> $out/latency.rpt

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin

# SCAN INPUT HOLD
# The scan inputs are bounded by a maximum delay alone in functional mode,
# yet shift mode holds them from the mean clock arrival. That hold check is
# added here, so one repair serves both modes.
set_input_delay {*}[at_mean_arrival step_clk] -min 0 [get_ports scan_in*]
repair_hold -hold_margin $hold_margin

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -clock step_clk >> $out/latency.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt

# LEGALIZATION
detailed_placement
source flow/common/supply.tcl
report_design_area

# CHECKPOINT
write_db $out/$design.odb
