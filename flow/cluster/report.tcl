source flow/common/platform.tcl
source flow/common/load.tcl
source flow/cluster/settings.tcl
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)

load_checkpoint $::env(STAGE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# PLACED TIMING
# Clocks are still ideal. The SDC carries the uncertainties and the 5% derates.
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/timing.rpt.tmp
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt

set summary [open $out/summary.txt w]
puts $summary [format "wns_ns %.3f" [expr {min(0.0, [sta::worst_slack -max]) / 1000.0}]]
puts $summary [format "worst_slack_ns %.3f" [expr {[sta::worst_slack -max] / 1000.0}]]
puts $summary [format "tns_ns %.3f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $summary [format "worst_hold_slack_ns %.3f" [expr {[sta::worst_slack -min] / 1000.0}]]
with_output_to_variable area { report_design_area }
puts -nonewline $summary $area

# WORST PATHS
# One line for each of the worst endpoints: slack, clock, start and end.
puts $summary ""
puts $summary [format "%9s  %-9s %-50s %s" slack_ps clock startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 15 -endpoint_path_count 1 -sort_by_slack] {
  set clock [get_property $path endpoint_clock]
  puts $summary [format "%9.1f  %-9s %-50s %s" [get_property $path slack] [get_name $clock] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary

file rename -force $out/timing.rpt.tmp $out/timing.rpt
