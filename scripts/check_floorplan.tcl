source flow/common/platform.tcl
source flow/$::env(DESIGN_FLOW)/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

proc fault {check text} {
  lappend ::faults "$check: $text"
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
if {[$die dx] != [$die dy]} {
  fault outline "die is $die_width x $die_height um, not square"
}
if {[$core dx] != [$core dy]} {
  fault outline "core is $core_width x $core_height um, not square"
}
foreach {edge value} [list west [$core xMin] south [$core yMin] east [expr {[$die xMax] - [$core xMax]}] north [expr {[$die yMax] - [$core yMax]}]] {
  if {abs([microns $value] - $core_margin) > 0.001} {
    fault outline "core margin on the $edge edge is [microns $value] um, not $core_margin"
  }
}

# STARTING UTILIZATION
# The synthesized netlist is read as text and sized by the library's masters.
set netlist [open $::env(NETLIST)]
set synthesized_area 0.0
set db [ord::get_db]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master ne "NULL"} {
      set synthesized_area [expr {$synthesized_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}
close $netlist
set start [expr {$synthesized_area / ($core_width * $core_height)}]
if {abs($start - $start_utilization) > 0.01} {
  fault utilization [format "starting utilization %.3f, target %.2f" $start $start_utilization]
}

# PLACED UTILIZATION AND KEEP-OUTS
# Nothing is placed outside the core, whose margin holds the pins.
set placed_area 0.0
set outside 0
set unplaced 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  if {[$master isBlock]} {
    lappend macros $inst
  }
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set placed [expr {$placed_area / ($core_width * $core_height)}]
if {$placed > $place_density} {
  fault utilization [format "placed utilization %.3f is over the placement density %.2f" $placed $place_density]
}
if {$outside > 0} {
  fault keepout "$outside cells lie outside the core"
}
if {$unplaced > 0} {
  fault keepout "$unplaced cells are not placed"
}

# MACROS
# The tile holds no macros.
if {[llength $macros] != 0} {
  fault macros "[llength $macros] macros in a tile that has none"
}

# PINS
proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    return {}
  }
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $boxes] != 1} {
    return {}
  }
  return [lindex $boxes 0]
}

proc pin_edge {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_band [expr {[$die dx] / 4}]
set slices [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    fault pins "$name has no single pin shape"
    continue
  }
  set layer [[$box getTechLayer] getName]
  if {$layer ne $pin_layer} {
    fault pins "$name is on $layer, not $pin_layer"
  }
  set edge [pin_edge $box]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]

  if {[regexp {^bcast\[(\d+)\]$} $name -> bit_index]} {
    set word [expr {$bit_index / 32}]
    set expected [expr {$word % 2 == 0 ? "north" : "south"}]
    dict lappend slices [expr {$bit_index % 32}] $edge $x
  } elseif {[string match {result*} $name]} {
    set expected north
    regexp {\[(\d+)\]} $name -> bit
    dict lappend slices $bit north $x
  } else {
    set expected north
    if {abs($x - $centre_x) > $centre_band} {
      fault pins "$name is [microns [expr {abs($x - $centre_x)}]] um from the north centre"
    }
  }
  if {$edge ne $expected} {
    fault pins "$name is on the $edge edge, not the $expected edge"
  }
}

# Each bit slice spans the same stretch of the north and south edges.
dict for {bit places} $slices {
  set north {}
  set south {}
  foreach {edge x} $places {
    lappend $edge $x
  }
  if {[llength $north] == 0 || [llength $south] == 0} {
    continue
  }
  if {[tcl::mathfunc::min {*}$south] < [tcl::mathfunc::min {*}$north] || [tcl::mathfunc::max {*}$south] > [tcl::mathfunc::max {*}$north]} {
    fault pins "bit slice $bit on the south edge leaves its span on the north edge"
  }
}

# ROUTING LAYERS
# Signals stay at or below the tile's top layer, and the supplies are pinned
# on their own top layer.
set top_signal [lindex [split $signal_layers -] 1]
set tech [$db getTech]
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach wire_box [$swire getWires] {
        set layer [$wire_box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          fault layers "supply wire of [$net getName] on [$layer getName]"
        }
      }
    }
  }
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL"} {
    fault layers "no $supply pin"
    continue
  }
  set pin_layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $pin_layers] ne [list $supply_pin_layer]} {
    fault layers "$supply pins on [lsort -unique $pin_layers], not $supply_pin_layer"
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[k] through SI and QN of its flops to
# scan_out[k]. Every scan flop is on exactly one chain, the chains differ by
# one flop at most, and every flop with a scan twin was swapped.
set scan_masters [dict values $scan_swap_map]
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name in $scan_masters} {
    lappend scan_flops [$inst getName]
  } elseif {[dict exists $scan_swap_map $master_name]} {
    # Spare flops stay off the chains.
    set exempt [string match spare_* [$inst getName]]
    foreach pattern $scan_exempt_patterns {
      if {[string match $pattern [$inst getName]]} {
        set exempt 1
      }
    }
    if {!$exempt} {
      fault chains "[$inst getName] was not swapped for a scan flop"
    }
  }
}

# Repair may put buffers or inverter pairs between a flop and the next, so
# the trace passes through them.
proc chain_step {net chain} {
  set flops {}
  set ended 0
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        set ended 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  list $ended $flops
}

set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    lassign [chain_step $net $chain] ended next_flops
    if {$ended} {
      break
    }
    if {[llength $next_flops] != 1} {
      fault chains "chain $chain forks or stops at net [$net getName] ([llength $next_flops] scan inputs)"
      break
    }
    set flop [lindex $next_flops 0]
    set name [$flop getName]
    if {[dict exists $on_chain $name]} {
      fault chains "chain $chain meets $name a second time"
      break
    }
    foreach pattern $scan_exempt_patterns {
      if {[string match $pattern $name]} {
        fault chains "chain $chain passes the synchronizer stage $name"
      }
    }
    dict set on_chain $name $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {!$ended} {
    fault chains "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
}
set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
if {$missing != 0} {
  fault chains "$missing scan flops are on no chain"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fault chains "chain lengths $lengths are not balanced"
}

# SCAN ENABLE TREE
# scan_en reaches the SE pin of every scan flop through buffers and
# inverter pairs alone, and no net of the tree drives more pins than the
# limit. Each net keeps the count of inverters from the pin, and a flop
# reached after an odd count is inverted.
set max_fanout 0
set reached 0
set inverted 0
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net inversions
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name]} {
      lappend pending [list [[$inst findITerm Y] getNet] $inversions]
    } elseif {[string match INV* $master_name]} {
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
    } elseif {[[$iterm getMTerm] getName] eq "SE" && $master_name in $scan_masters} {
      if {$inversions % 2 == 0} {
        incr reached
      } else {
        incr inverted
      }
    }
  }
  set max_fanout [expr {max($max_fanout, $loads)}]
}
if {$inverted > 0} {
  fault chains "scan_en reaches $inverted scan flops inverted"
}
if {$reached != [llength $scan_flops]} {
  fault chains "scan_en reaches $reached of [llength $scan_flops] scan flops through buffers and inverter pairs"
}
if {$max_fanout > $scan_enable_fanout} {
  fault chains "a net of the scan_en tree drives $max_fanout pins, over $scan_enable_fanout"
}

# RESULT
puts [format "die %.3f um square, core %.3f um square" $die_width $core_width]
puts [format "starting utilization %.3f, placed utilization %.3f" $start $placed]
puts "scan chains: $lengths flops, scan_en tree fanout at most $max_fanout"
puts "macros: [llength $macros]"
foreach line $faults {
  puts "FAIL $line"
}
if {[llength $faults] > 0} {
  puts "floorplan check: [llength $faults] faults"
  exit 1
}
puts "floorplan check: passed"
