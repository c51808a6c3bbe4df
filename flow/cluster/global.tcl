source flow/common/platform.tcl
source flow/common/load.tcl
source flow/cluster/settings.tcl
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)
set design $::env(DESIGN)

set ::clock_tree_built 1
load_checkpoint_corners $::env(STAGE_IN) [concat $liberty_ss $::env(MACRO_LIBS)] [concat $liberty_ff $::env(MACRO_LIBS_FAST)]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}

# GLOBAL ROUTE
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing

# BUS BUFFERS BACK TO REPAIR
# With the trunks routed on M7, repair can size the bus buffers and buffer
# the trunks that still need it. The estimate at placement took the trunks
# for thinner layers and put 1,900 repeaters on them, which the router
# could then not clear; left out of repair, the far pins of some trunks
# missed the slew limit by up to 490 ps.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [string match bus_w* [$inst getName]]} {
    $inst setDoNotTouch 0
    [[$inst findITerm Y] getNet] setDoNotTouch 0
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "released $released bus buffers to repair"

source flow/cluster/staging.tcl
foreach entry [staging_cells [ord::get_db_block] 0] {
  foreach inst [lrange $entry 0 1] {
    $inst setPlacementStatus PLACED
  }
}

# TIMING REPAIR ON ROUTES
# The limits are repaired with 10% of each in hand. Repaired to the limit,
# the bus trees of bits 29 to 31 of words 4 to 7 and the lane output chain
# on the row at y = 201 um came out of the detailed route over it, and the
# ECO stage's passes on them did not converge (runs R27b to R27g). With
# the margin, the ECO stage met the limits and both bounds after two
# passes (run R27h).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin

# SCAN INPUT HOLD
# As at the clock tree, shift mode's hold on the scan inputs is added to
# the functional constraints, so one repair serves both modes.
set_input_delay {*}[at_mean_arrival step_clk] -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {scan_in[9]}]
repair_hold -hold_margin $hold_margin
detailed_placement
source flow/common/supply.tcl

# GLOBAL ROUTE AGAIN
# The repair moved and added cells, so every net is routed again.
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing

# REPORTS
set summary [open $out/summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%s setup_slack_ns %.3f" $corner [expr {[worst_slack -max -corner $corner] / 1000.0}]]
  puts $summary [format "%s hold_slack_ns %.3f" $corner [expr {[worst_slack -min -corner $corner] / 1000.0}]]
}
puts $summary [format "setup_tns_ns %.3f" [expr {[total_negative_slack -max] / 1000.0}]]
close $summary
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt
report_design_area

# CHECKPOINT
write_db $out/$design.odb

# CROSSTALK BOUNDS, FORETOLD
# Global routes have no neighbours, so the two bounds are foretold from the
# wires' capacitance alone. About half of a routed net's capacitance couples
# to other nets (run R13), so counting coupling twice scales each layer's
# capacitance by 1.5 and dropping it by 0.5.
proc scale_layer_capacitance {factor} {
  set channel [open $::rc_script]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    }
  }
}
set summary [open $out/summary.txt a]
scale_layer_capacitance 1.5
estimate_parasitics -global_routing
puts $summary [format "slow setup_slack_coupling_twice_ns %.3f" [expr {[worst_slack -max -corner slow] / 1000.0}]]
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $out/setup_coupling_twice.rpt
scale_layer_capacitance 0.5
estimate_parasitics -global_routing
puts $summary [format "fast hold_slack_no_coupling_ns %.3f" [expr {[worst_slack -min -corner fast] / 1000.0}]]
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $out/hold_no_coupling.rpt
close $summary
scale_layer_capacitance 1.0
