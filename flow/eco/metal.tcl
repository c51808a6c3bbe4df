source flow/common/platform.tcl
source flow/common/load.tcl
source flow/cluster/settings.tcl
source flow/eco/edit.tcl
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)
set design $::env(DESIGN)

set ::clock_tree_built 1
load_checkpoint_corners $::env(STAGE_IN) [concat $liberty_ss $::env(MACRO_LIBS)] [concat $liberty_ff $::env(MACRO_LIBS_FAST)]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set block [ord::get_db_block]

# START LAYOUT
# The base's wiring faults are counted first: the layout tool's own check
# (by its hook) lists faults that sign-off's routing check accepts, such as
# a loop on a spare tie net of release 1.4 (run R33), and the route of the
# change must add none.
write_def $out/start.def
if {![info exists ::env(WIRING_HOOK)]} {
  error "no wiring check: WIRING_HOOK is not set"
}
source $::env(WIRING_HOOK)
set base_wiring_faults [wiring_faults]

# CHANGE FILE
# A line "net NAME" adds a net, and "pin INSTANCE/PIN NET" takes the pin off
# its net (a spare's input off its island's tie net) and joins it to NET.
# NET may also be given as INSTANCE/PIN, the net on that pin before the
# change, because the names of nets behind repair buffers change from one
# build to the next.
set new_nets {}
set joins {}
foreach line [read_lines $::env(METAL_ECO_CHANGE)] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[lindex $line 0] eq "net" && [llength $line] == 2} {
    lappend new_nets [lindex $line 1]
  } elseif {[lindex $line 0] eq "pin" && [llength $line] == 3} {
    lappend joins [lrange $line 1 2]
  } else {
    error "$::env(METAL_ECO_CHANGE): cannot read '$line'"
  }
}
if {[llength $joins] == 0} {
  error "$::env(METAL_ECO_CHANGE) joins no pin"
}

proc pin_term {block pin_name} {
  set slash [string last / $pin_name]
  set inst [find_inst $block [string range $pin_name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $pin_name"
  }
  return $iterm
}

set joins [lmap join $joins {
  lassign $join pin_name net_name
  if {[string first / $net_name] >= 0} {
    set net [[pin_term $block $net_name] getNet]
    if {$net eq "NULL"} {
      error "pin $net_name is on no net"
    }
    set net_name [$net getName]
  }
  list $pin_name $net_name
}]

set pins_before [net_pins]
set cells_before [lsort [lmap inst [$block getInsts] {
  list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}]]
global_route -start_incremental

# FREE AND JOIN
foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "new net $name is already in the design"
  }
  odb::dbNet_create $block $name
}
# Spares and their tie nets are dont_touch, which the database enforces on
# every connection. The mark is lifted for the edit and set again, so that
# later repairs leave the used spares alone too.
set touched_insts {}
set lifted {}
foreach join $joins {
  lassign $join pin_name net_name
  set iterm [pin_term $block $pin_name]
  set inst [$iterm getInst]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "no signal net $net_name for $pin_name"
  }
  foreach object [list $inst $net [$iterm getNet]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend lifted $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched_insts $inst
}
foreach object $lifted {
  $object setDoNotTouch 1
}

# Every input of a cell that the change touches must still be driven, and
# every net that it touches must have one driver, so that a slip in the
# change file stops here and not in sign-off.
foreach inst [lsort -unique $touched_insts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "input [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}
set changed [changed_nets $pins_before [net_pins]]
foreach name $changed {
  set net [$block findNet $name]
  set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]]
  incr drivers [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]]
  if {$drivers != 1} {
    error "net $name has $drivers drivers after the change"
  }
}

# CEILING
# Every net whose pins the change moves loses its wiring and is routed
# again: the nets that gain or lose a pin, the new nets, and the tie net of
# each island whose spares are freed. Every other net is held as fixed
# wiring below, so the router may take up none, and the ceiling on
# rerouted nets is the count of changed nets. The stage fails above it.
set ceiling [llength $changed]
write_lines $out/nets_changed.txt $changed
puts "metal eco: [llength $changed] nets with other pins, so at most $ceiling nets rerouted: $changed"

# ROUTING
# Only the changed nets lose their wires. Every other net is held as fixed
# wiring for the route. Left as routed wiring, nets far from the change
# lost small M1 and M2 patches while the router cleaned up (run R32), and
# dont_touch kept none of them.
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $changed} {
    continue
  }
  lappend held [list $net [$net getWireType]]
  $net setWireType FIXED
}
puts "metal eco: [llength $held] nets held as fixed wiring"

global_route -end_incremental
source flow/common/supply.tcl
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer
foreach entry $held {
  lassign $entry net type
  $net setWireType $type
}

set channel [open $out/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set wiring_faults [wiring_faults]
puts "metal eco: $violations violations, $wiring_faults wiring faults ($base_wiring_faults in the base)"
if {$violations > 0 || $wiring_faults > $base_wiring_faults} {
  error "the route left $violations violations and $wiring_faults wiring faults ($base_wiring_faults in the base)"
}

# BASE LAYERS
set cells_after [lsort [lmap inst [$block getInsts] {
  list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}]]
if {$cells_after ne $cells_before} {
  error "the change added, removed, moved or resized a cell"
}

# CHECKPOINT
write_db $out/$design.odb

# REROUTED NETS
# The routed layout is compared with the start net by net. A net outside
# the change whose wiring differs was taken up by the router.
write_def $out/routed.def
set failed [catch {exec python3 scripts/eco_wiring.py $out/start.def $out/routed.def --changed $out/nets_changed.txt \
  --ceiling $ceiling --rerouted $out/nets_rerouted.txt} report]
set channel [open $out/wiring.rpt w]
puts $channel $report
close $channel
puts $report
if {$failed} {
  error "the routed layout breaks the rules of a metal-only change"
}
file delete $out/start.def $out/routed.def

# ROUTED TIMING
# Both corners on the extracted wires, with the paths through the change.
extract_routed $out/$design.spef
read_spef $out/$design.spef
read_constraints $::env(DESIGN_SDC)
set summary [open $out/summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%s setup_slack_ns %.3f" $corner [expr {[worst_slack -max -corner $corner] / 1000.0}]]
  puts $summary [format "%s hold_slack_ns %.3f" $corner [expr {[worst_slack -min -corner $corner] / 1000.0}]]
}
close $summary
set through [get_nets [lmap name $changed {expr {[llength [[$block findNet $name] getITerms]] > 1 ? $name : [continue]}}]]
report_checks -path_delay max -corner slow -through $through -digits 1 > $out/setup_change.rpt
report_checks -path_delay min -corner fast -through $through -digits 1 > $out/hold_change.rpt
file delete $out/$design.spef
