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

# EXTRACTED TIMING
# The functional constraints hold scan_en at 0, and the timer then gives the
# scan enable tree no slew at all, while sign-off times it switching. The
# tree is therefore judged here with scan_en free. The sign-off extraction
# also reads long nets a little slower than this one, so the drivers are
# sized against the limit less a margin, and the SDC's own limit comes back
# for the reports at the end.
set slew_margin 0.08
set max_slew_ps 320.0                   ;# the kit's Liberty limit
extract_parasitics -ext_model_file $rcx_rules -for_timing
unset_case_analysis [get_ports scan_en]
set_max_transition [expr {$max_slew_ps * (1 - $slew_margin)}] [current_design]
with_output_to_variable slew_report { report_check_types -max_slew -violators }
puts -nonewline $slew_report

# STRONGER DRIVERS
# A net that the ECO rounds routed again can come back longer than its
# repair assumed, and a few then miss the slew limit. Their drivers take
# the next stronger cell of the same kind, in place, and only their nets
# are routed again.
set drive_steps {1 2 3 4 5 6 6f 8 10 12 12f 16f}
set block [ord::get_db_block]
set resized {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $pin_name]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "no single driver for the net of $pin_name"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$inst getMaster] getName]
  if {[$inst getName] in $resized || ![regexp {^(.*x)(\d+f?|p\d+)(_ASAP7_75t_\w+)$} $master -> stem drive suffix]} {
    continue
  }
  set index [lsearch -exact $drive_steps $drive]
  set stronger ""
  foreach step [lrange $drive_steps [expr {$index + 1}] end] {
    if {$index >= 0 && [llength [get_lib_cells -quiet */${stem}${step}${suffix}]] > 0} {
      set stronger ${stem}${step}${suffix}
      break
    }
  }
  if {$stronger eq ""} {
    puts "no stronger cell for [$inst getName] ($master)"
    continue
  }
  replace_cell [$inst getName] $stronger
  lappend resized [$inst getName]
  puts "[$inst getName]: $master to $stronger for $pin_name"
}

# LEGALIZATION AND ROUTE
# Only the resized cells may move, and the nets on their pins are routed
# again.
set changed {}
if {[llength $resized] > 0} {
  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $changed} {
        lappend changed [$net getName]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  global_route -end_incremental
  filler_placement $fill_cells
  source flow/common/supply.tcl
  check_placement -verbose -report_file_name $out/check_placement.rpt
  detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
}
puts "resize: [llength $resized] cells resized, [llength $changed] nets routed again"

# CHECKPOINT
write_db $out/$design.odb

# ROUTED TIMING
extract_parasitics -ext_model_file $rcx_rules -for_timing
read_constraints $::env(DESIGN_SDC)
set_max_transition $max_slew_ps [current_design]
set summary [open $out/summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%s setup_slack_ns %.3f" $corner [expr {[worst_slack -max -corner $corner] / 1000.0}]]
  puts $summary [format "%s hold_slack_ns %.3f" $corner [expr {[worst_slack -min -corner $corner] / 1000.0}]]
}
close $summary
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
