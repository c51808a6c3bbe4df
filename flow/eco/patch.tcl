source flow/common/platform.tcl
source flow/common/load.tcl
source flow/cluster/settings.tcl
source flow/eco/settings.tcl
source flow/eco/edit.tcl
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)
set design $::env(DESIGN)

set ::clock_tree_built 1
load_checkpoint_corners $::env(STAGE_IN) [concat $liberty_ss $::env(MACRO_LIBS)] [concat $liberty_ff $::env(MACRO_LIBS_FAST)]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
source $::env(ECO_CONES)
source $::env(REPAIR_HOOK)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [cell_names]
set pins_before [net_pins]

remove_fillers
global_route -start_incremental

# NEW REGISTERS
# Each new register becomes the scan twin of its synthesized flop, so it
# can join a chain. Its clock and scan pins are joined once it is placed.
set new_registers {}
foreach register $eco_registers {
  lassign $register name state master clock connections
  if {$state ne "new"} {
    continue
  }
  if {![dict exists $scan_swap_map $master]} {
    error "new register $name: $master has no scan twin"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_swap_map $master]] [db_name $name]]
  lappend new_registers $inst
}

proc compare_names {first second} {
  string compare [$first getName] [$second getName]
}

# CONE CELLS
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cone cell $name could not be created"
  }
  foreach {pin key} $connections {
    [$inst findITerm $pin] connect [eco_net $block $key]
  }
  lappend new_cells $inst
}

# REGISTER DATA PINS
# A changed register keeps its cell, clock and scan pins and takes its new
# data input. The net that fed it before is swept below if nothing else
# reads it.
set released {}
foreach register $eco_registers {
  lassign $register name state master clock connections
  set inst [find_inst $block $name]
  foreach {pin key} $connections {
    set iterm [$inst findITerm $pin]
    if {$state eq "changed" && [$iterm isOutputSignal]} {
      continue
    }
    set old [$iterm getNet]
    set net [eco_net $block $key]
    if {$old eq $net} {
      continue
    }
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend released $old
    }
    $iterm connect $net
  }
}

# DEAD LOGIC
set removed [sweep_dead_logic $block $released]
puts "eco: [llength $new_registers] registers and [llength $new_cells] cone cells added, [llength $removed] dead cells removed"

# PLACEMENT
# New cells start at the mean of the cells that they connect to, and are
# legalized with every other cell locked.
set new_insts [concat $new_registers $new_cells]
set anchors [removed_cell_places $new_insts]
puts "eco: [dict size $anchors] new cells take the places of removed ones"
place_near_connections $block $new_insts $anchors
set own_nets [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set own_nets [[$iterm getNet] getName] 1
    }
  }
}
puts "eco: [nearest_copies $block $new_insts $own_nets] input pins moved to a nearer copy of their signal"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $out/check_placement.rpt

# CLOCK AND SCAN OF THE NEW REGISTERS
# Each new register takes the clock leaf of the nearest register that the
# patched netlist clocks alike, and joins the chain of that clock beside
# its nearest member.
# Only scan flops serve as peers, since clock gates and synchronizers sit
# on branches of their own.
set scan_masters [dict values $scan_swap_map]
foreach inst $new_registers {
  set name [$inst getName]
  set peers {}
  foreach peer [dict get $eco_clock_peers [plain_name $name]] {
    set peer_inst [find_inst $block $peer]
    if {[[$peer_inst getMaster] getName] in $scan_masters && $peer_inst ni $new_registers} {
      lappend peers $peer_inst
    }
  }
  set peer [nearest_inst $inst $peers]
  [$inst findITerm CLK] connect [[$peer findITerm CLK] getNet]
  puts "eco: $name clocked from the leaf of [$peer getName]"
}
set synthesized_clocks [dict create]
foreach register $eco_registers {
  lassign $register name state master clock connections
  dict set synthesized_clocks [plain_name $name] $clock
}
set chained 0
dict for {chain clock} $scan_chain_clocks {
  set members [trace_scan_chain $block $chain]
  set joining [lsort -command compare_names [lmap inst $new_registers {
    expr {[dict get $synthesized_clocks [plain_name [$inst getName]]] eq $clock ? $inst : [continue]}
  }]]
  foreach inst $joining {
    set members [insert_in_chain $block $members $inst]
  }
  incr chained [llength $joining]
  puts "eco: scan chain $chain holds [llength $members] flops, [llength $joining] of them new"
}
if {$chained != [llength $new_registers]} {
  error "[expr {[llength $new_registers] - $chained}] new registers are on no chain's clock"
}

# ROUTING
# Only nets whose pins changed lose their wires. The global route takes
# them up incrementally, and the detailed route joins them to the rest.
set changed [changed_nets $pins_before [net_pins]]
foreach net_name $changed {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] nets to route"
global_route -end_incremental

# REPAIR ON GLOBAL ROUTES
# The cone comes from synthesis at its smallest sizes, and its nets reach
# across the ring node, so limits and both crosstalk bounds are repaired on
# the global routes before the one detailed route. Counting coupling twice
# scales each layer's capacitance by 1.5 and dropping it by 0.5, since
# about half of a routed net's capacitance couples to other nets. Every
# cell of 1.1 stays locked and untouched, so repair only adds buffers and
# sizes the new cells.
freeze_signed_off_cells $block $new_insts $changed
set cells_before_repair [cell_names]
set pins_before_repair [net_pins]
global_route -start_incremental
scale_layer_capacitance 1.0
estimate_parasitics -global_routing
repair_design
scale_layer_capacitance 1.5
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
scale_layer_capacitance 0.5
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $eco_hold_margin
scale_layer_capacitance 1.0
detailed_placement
set repaired [changed_nets $pins_before_repair [net_pins]]
foreach net_name $repaired {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set repair_cells [new_names $cells_before_repair]
thaw_signed_off_cells $block
puts "eco: repair added [llength $repair_cells] cells and changed [llength $repaired] nets"
set changed [lsort -unique [concat $changed $repaired]]
lappend new_insts {*}[lmap name $repair_cells {$block findInst $name}]

filler_placement $fill_cells
source flow/common/supply.tcl
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer

# CHECKPOINT
write_db $out/$design.odb
write_lines $out/cells_added.txt [lmap inst $new_insts {$inst getName}]
write_lines $out/cells_removed.txt $removed
write_lines $out/nets_routed.txt $changed
