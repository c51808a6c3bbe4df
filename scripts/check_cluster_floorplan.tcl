source flow/common/platform.tcl
source flow/cluster/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

proc fault {check text} {
  lappend ::faults "$check: $text"
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double(max([$die dx], [$die dy])) / min([$die dx], [$die dy])}]
if {$aspect > 1.25} {
  fault outline [format "aspect %.3f is over 1.25" $aspect]
}

# MACROS
# Tiles are R0 on a regular array with channels within their limit. The
# SRAMs stand in two columns with their pin edges facing each other.
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    epc_tile { lappend tiles $inst }
    fakeram_256x128 { lappend srams $inst }
  }
}
if {[llength $tiles] != 16 || [llength $srams] != 5} {
  fault macros "[llength $tiles] tiles and [llength $srams] SRAMs, not 16 and 5"
}
set tile_x {}
set tile_y {}
foreach tile $tiles {
  if {[$tile getOrient] ne "R0"} {
    fault macros "[$tile getName] is [$tile getOrient], not R0"
  }
  if {[$tile getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault macros "[$tile getName] is not fixed"
  }
  lappend tile_x [[$tile getBBox] xMin]
  lappend tile_y [[$tile getBBox] yMin]
}
set tile_x [lsort -integer -unique $tile_x]
set tile_y [lsort -integer -unique $tile_y]
set tile_width [[[lindex $tiles 0] getMaster] getWidth]
set tile_height [[[lindex $tiles 0] getMaster] getHeight]
if {[llength $tile_x] != 4 || [llength $tile_y] != 4} {
  fault macros "tiles stand in [llength $tile_x] columns and [llength $tile_y] rows"
}
foreach {positions size} [list $tile_x $tile_width $tile_y $tile_height] {
  for {set k 1} {$k < [llength $positions]} {incr k} {
    set channel [microns [expr {[lindex $positions $k] - [lindex $positions [expr {$k - 1}]] - $size}]]
    if {$channel > $tile_channel_max || $channel < 0} {
      fault macros [format "a tile channel is %.3f um, over %.1f um" $channel $tile_channel_max]
    }
  }
}

set sram_columns [dict create]
foreach sram $srams {
  dict lappend sram_columns [[$sram getBBox] xMin] $sram
}
set column_x [lsort -integer [dict keys $sram_columns]]
if {[llength $column_x] != 2} {
  fault macros "SRAMs stand in [llength $column_x] columns, not 2"
} else {
  foreach x $column_x expected {MY R0} {
    foreach sram [dict get $sram_columns $x] {
      if {[$sram getOrient] ne $expected} {
        fault macros "[$sram getName] is [$sram getOrient], so its pins do not face the SRAM channel"
      }
    }
  }
  if {[lindex $column_x 1] > [lindex $tile_x 0]} {
    fault macros "the SRAM columns are not west of the tile array"
  }
}

# KEEP-OUTS
# No cell stands in a vertical tile channel beside a tile. The gap between
# the strip and tile column 0 keeps its rows for the output-lane taps and
# the strip's logic. The horizontal channels stay under their density
# limit, and the whole core under the placement density.
set array_x0 [lindex $tile_x 0]
set array_x1 [expr {[lindex $tile_x end] + $tile_width}]
set array_y0 [lindex $tile_y 0]
set array_y1 [expr {[lindex $tile_y end] + $tile_height}]
set keepouts {}
for {set k 1} {$k < 4} {incr k} {
  foreach y $tile_y {
    lappend keepouts [list [expr {[lindex $tile_x [expr {$k - 1}]] + $tile_width}] $y [lindex $tile_x $k] [expr {$y + $tile_height}] "vertical channel $k"]
  }
}
set channels {}
for {set k 1} {$k < 4} {incr k} {
  lappend channels [list $array_x0 [expr {[lindex $tile_y [expr {$k - 1}]] + $tile_height}] $array_x1 [lindex $tile_y $k]]
}
set channel_area [lrepeat 3 0.0]
set cell_area 0.0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match PHY_EDGE* [$inst getName]] || [$master getName] eq $tap_cell} {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 name
    if {[overlaps $box $x0 $y0 $x1 $y1]} {
      fault keepout "[$inst getName] stands in the $name"
    }
  }
  foreach channel $channels k {0 1 2} {
    if {[overlaps $box {*}$channel]} {
      lset channel_area $k [expr {[lindex $channel_area $k] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}
if {$outside > 0} {
  fault keepout "$outside cells lie outside the core"
}
foreach channel $channels area $channel_area k {1 2 3} {
  lassign $channel x0 y0 x1 y1
  set share [expr {$area / ([microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]])}]
  puts [format "horizontal channel %d: cells take %.1f%% of its area" $k [expr {100 * $share}]]
  if {100 * $share > $channel_max_density} {
    fault keepout [format "horizontal channel %d is %.1f%% full, over %d%%" $k [expr {100 * $share}] $channel_max_density]
  }
}

set free_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
foreach inst [concat $tiles $srams] {
  set free_area [expr {$free_area - [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
}
set utilization [expr {$cell_area / $free_area}]
if {$utilization > $place_density} {
  fault utilization [format "cells take %.3f of the core outside the macros, over %.2f" $utilization $place_density]
}

# PINS
# Inter-cluster ports on the west edge, step control and status on the
# north, ring and scan on the south, each on its edge's layer.
proc pin_edge {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set edge_of {ic_* west ctl_* north sts_* north step_clk north rst_step_n north
  ring_* south rst_ring_n south scan_* south}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern edge} $edge_of {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    fault pins "$name has no single pin shape"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set edge [pin_edge $box]
  set layer [[$box getTechLayer] getName]
  set expected_layer [expr {$edge eq "west" ? $horizontal_pin_layer : $vertical_pin_layer}]
  if {$expected eq ""} {
    fault pins "$name belongs to no pin group"
  } elseif {$edge ne $expected} {
    fault pins "$name is on the $edge edge, not the $expected edge"
  }
  if {$layer ne $expected_layer} {
    fault pins "$name is on $layer, not $expected_layer"
  }
}

# ROUTING LAYERS
# Supplies alone reach M8 and M9, and the cluster's supply pins are on M9.
# The global route keeps signals at or below M7, and M7 north to south.
set top_signal [$tech findLayer [lindex [split $signal_layers -] 1]]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    fault layers "signal net [$net getName] has special wiring"
    break
  }
}
foreach supply {VDD VSS} {
  set pin_layers {}
  foreach bpin [[$block findBTerm $supply] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $pin_layers] ne {M9}} {
    fault layers "$supply pins on [lsort -unique $pin_layers], not M9"
  }
}

# A guide runs east to west when it spans two gcells or more. Its shape
# alone does not tell, because the last column takes the rest of the die's
# width, up to twice the gcell, so one gcell there is wider than high too.
# Guides are whole gcells, so the lowest guide gives the gcell's size.
set guides [open $::env(GUIDES)]
set high_guides 0
set gcell {}
set m7_widths {}
while {[gets $guides line] >= 0} {
  if {[llength $line] != 5} {
    continue
  }
  lassign $line x0 y0 x1 y1 layer_name
  if {$gcell eq "" || $y1 - $y0 < $gcell} {
    set gcell [expr {$y1 - $y0}]
  }
  set layer [$tech findLayer $layer_name]
  if {[$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
    incr high_guides
  }
  if {$layer_name eq "M7"} {
    lappend m7_widths [expr {$x1 - $x0}]
  }
}
close $guides

set wide_m7 0
foreach width $m7_widths {
  if {$width >= 2 * $gcell} {
    incr wide_m7
  }
}
if {$high_guides > 0} {
  fault layers "$high_guides route guides above [$top_signal getName]"
}
if {$wide_m7 > 0} {
  fault layers "$wide_m7 route guides on M7 run east to west"
}

# SCAN CHAINS
# Chains 0 to 7 pass through the tiles and chains 8 and 9 thread the top's
# own flops. A chain passes buffers and tiles and ends at its scan output.
# Each flop's clock is found by tracing its clock pin back to a port.
set scan_masters [dict values $scan_swap_map]
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set top_flops [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name in $scan_masters} {
    dict set top_flops [$inst getName] [clock_port [$inst findITerm CLK]]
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

# Repair may put buffers or inverter pairs between one link and the next,
# and the same cells may also feed the flop's functional loads, so a link is
# every scan input that the net reaches through them.
proc chain_step {net chain} {
  set next {}
  set ended 0
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || $net in $seen} {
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
      set pin [[$iterm getMTerm] getName]
      set master_name [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend next [list flop $inst]
      } elseif {$master_name eq "epc_tile" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend next [list tile [$inst findITerm "scan_out\[$index\]"]]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  list $ended $next
}

set on_chain [dict create]
set lengths {}
set tile_passes {}
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set passes 0
  set clocks {}
  set ended 0
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    lassign [chain_step $net $chain] ended next
    if {$ended} {
      break
    }
    if {[llength $next] != 1} {
      fault chains "chain $chain forks or stops at net [$net getName] ([llength $next] scan inputs)"
      break
    }
    lassign [lindex $next 0] kind object
    switch $kind {
      flop {
        set name [$object getName]
        if {[dict exists $on_chain $name]} {
          fault chains "chain $chain meets $name a second time"
          break
        }
        dict set on_chain $name $chain
        lappend clocks [dict get $top_flops $name]
        incr length
        set net [[$object findITerm QN] getNet]
      }
      tile {
        incr passes
        set net [$object getNet]
      }
    }
  }
  if {!$ended} {
    fault chains "chain $chain does not reach scan_out\[$chain\]"
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] > 1} {
    fault chains "chain $chain crosses clocks: $clocks"
  }
  if {$chain < 8 && ($passes != 4 || $length != 0)} {
    fault chains "chain $chain passes $passes tiles and $length top flops, not 4 tiles alone"
  }
  if {$chain >= 8 && [dict exists $scan_chain_clocks $chain] && $clocks ne [list [dict get $scan_chain_clocks $chain]]} {
    fault chains "chain $chain is clocked by {$clocks}, not [dict get $scan_chain_clocks $chain]"
  }
  lappend lengths "$chain:[expr {$chain < 8 ? "${passes}t" : $length}]"
}
set missing [expr {[dict size $top_flops] - [dict size $on_chain]}]
if {$missing != 0} {
  fault chains "$missing scan flops of the top are on no chain"
}

# SCAN ENABLE TREE
# The tree may hold inverter pairs, so each net keeps the count of
# inverters from the pin, and a flop reached after an odd count is inverted.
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
if {$reached != [dict size $top_flops]} {
  fault chains "scan_en reaches $reached of [dict size $top_flops] scan flops through buffers and inverter pairs"
}
if {$inverted > 0} {
  fault chains "scan_en reaches $inverted scan flops inverted"
}
if {$max_fanout > $scan_enable_fanout} {
  fault chains "a net of the scan_en tree drives $max_fanout pins, over $scan_enable_fanout"
}

# RESULT
puts [format "die %.3f x %.3f um, aspect %.3f" [microns [$die dx]] [microns [$die dy]] $aspect]
puts [format "standard cells %.0f um2, %.3f of the core outside the macros" $cell_area $utilization]
puts "scan chains (tiles passed or top flops): $lengths, scan_en tree fanout at most $max_fanout"
foreach line $faults {
  puts "FAIL $line"
}
if {[llength $faults] > 0} {
  puts "floorplan check: [llength $faults] faults"
  exit 1
}
puts "floorplan check: passed"
