source flow/common/platform.tcl
source flow/common/load.tcl
source flow/tile/settings.tcl
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)
set design $::env(DESIGN)

set ::clock_tree_built 1
load_checkpoint_corners $::env(STAGE_IN) $liberty_ss $liberty_ff
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# GLOBAL ROUTE
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing

# TIMING REPAIR ON ROUTES
repair_design
repair_timing -setup -setup_margin $setup_margin

# SCAN INPUT HOLD
# The scan inputs are bounded by a maximum delay alone in functional mode,
# yet shift mode holds them from the mean clock arrival. That hold check is
# added here, so one repair serves both modes.
set_input_delay {*}[at_mean_arrival step_clk] -min 0 [get_ports scan_in*]
repair_hold -hold_margin $hold_margin
detailed_placement
source flow/common/supply.tcl

# GLOBAL ROUTE AGAIN
# The repair moved and added cells, so every net is routed again.
global_route -congestion_report_file $out/congestion.rpt
report_design_area

# CHECKPOINT
write_db $out/$design.odb
