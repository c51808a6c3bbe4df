source flow/common/platform.tcl
source flow/common/load.tcl
source flow/common/recover.tcl
source flow/tile/settings.tcl
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)
set design $::env(DESIGN)

set ::clock_tree_built 1
load_checkpoint_corners $::env(STAGE_IN) $liberty_ss $liberty_ff

# ROUTED WIRES
# The route stage's extraction holds, because a swap moves no wire. The slow
# corner counts every coupling capacitor twice, as the crosstalk setup bound
# does, so the recovery keeps that bound. Hold is read as sign-off reads it.
set spef [file rootname $::env(STAGE_IN)].spef
read_spef -corner slow -keep_capacitive_coupling -coupling_reduction_factor $crosstalk_setup_factor $spef
read_spef -corner fast $spef
read_constraints $::env(DESIGN_SDC)
set_input_delay {*}[at_mean_arrival step_clk] -min 0 [get_ports scan_in*]

proc write_summary {file} {
  set summary [open $file w]
  foreach corner {slow fast} {
    puts $summary [format "%s setup_slack_ns %.3f" $corner [expr {[worst_slack -max -corner $corner] / 1000.0}]]
    puts $summary [format "%s hold_slack_ns %.3f" $corner [expr {[worst_slack -min -corner $corner] / 1000.0}]]
  }
  puts $summary [format "setup_tns_ns %.3f" [expr {[total_negative_slack -max] / 1000.0}]]
  puts $summary "flavours [flavour_counts]"
  close $summary
}
write_summary $out/before.txt

# FLAVOUR RECOVERY
# The cones at the ports keep their flavour, so that the tile's views and
# the top's share of every hop stay as they were. Recovered, they made the
# result 26 ps later and the broadcast setup 36 ps longer (run R25).
file delete $out/recovery.rpt
set port_cones [port_cone_cells]
recover_flavour SL L $recovery_setup_margin $recovery_guards $out/recovery.rpt $port_cones
recover_flavour L R $recovery_setup_margin $recovery_guards $out/recovery.rpt $port_cones
write_summary $out/summary.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt

# CHECKPOINT
write_db $out/$design.odb
file copy -force $spef $out/$design.spef
