# NAMES
# The database keeps a register's bit select escaped, as the netlist
# reader stores it.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc plain_name {name} {
  string map {\\[ [ \\] ]} $name
}

proc find_inst {block name} {
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

proc write_lines {file lines} {
  set channel [open $file w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

# NET AND CELL STATES
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    foreach bterm [$net getBTerms] {
      lappend names [list PIN [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc changed_nets {before after} {
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

proc cell_names {} {
  lmap inst [[ord::get_db_block] getInsts] {$inst getName}
}

proc new_names {before} {
  set known [dict create]
  foreach name $before {
    dict set known $name 1
  }
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $known [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# SIGNED-OFF CELLS AND NETS
# During a repair every placed cell of 1.1 is locked and untouchable, and
# so is every net that the change left alone. Only new cells are sized or
# moved, buffers go only on the changed nets, and nothing of 1.1 shifts to
# make room for a buffer. Repaired on global routes without the nets held,
# the whole design took 3,684 buffers.
proc freeze_signed_off_cells {block new_insts changed_nets} {
  set new [dict create]
  foreach inst $new_insts {
    dict set new $inst 1
  }
  set changed [dict create]
  foreach name $changed_nets {
    dict set changed $name 1
  }
  set ::frozen_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
      continue
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net ne "NULL" && $sta_net ne ""} {
      set_dont_touch $sta_net
      lappend ::frozen_nets $sta_net
    }
  }
  set ::frozen_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $new $inst] || [$inst getPlacementStatus] ne "PLACED"
        || [[$inst getMaster] getName] in $::fill_cells} {
      continue
    }
    $inst setPlacementStatus LOCKED
    set_dont_touch [sta::find_instance [$inst getName]]
    lappend ::frozen_cells $inst
  }
}

proc thaw_signed_off_cells {block} {
  foreach inst $::frozen_cells {
    $inst setPlacementStatus PLACED
    unset_dont_touch [sta::find_instance [$inst getName]]
  }
  foreach net $::frozen_nets {
    unset_dont_touch $net
  }
}

# CROSSTALK ON GLOBAL ROUTES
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

# CONE NETS
# A key names where a cone pin connects: a net of the database (dbnet), a
# pin of a register or macro that the database has (pin), a pin of a new
# register (new), a port (port) or a net of the cone itself (net).
proc pin_net {block inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin_name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco_[regsub -all {[^A-Za-z0-9]+} [plain_name [$inst getName]] _]_$pin_name"]
    $iterm connect $net
  }
  return $net
}

proc eco_net {block key} {
  set kind [lindex [split $key :] 0]
  set value [string range $key [expr {[string length $kind] + 1}] end]
  switch $kind {
    dbnet {
      set net [$block findNet $value]
      if {$net eq "NULL"} {
        error "no net $value in the database"
      }
      return $net
    }
    pin - new {
      set slash [string last / $value]
      return [pin_net $block [find_inst $block [string range $value 0 [expr {$slash - 1}]]] \
        [string range $value [expr {$slash + 1}] end]]
    }
    net {
      set net [$block findNet $value]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $value]
      }
      return $net
    }
    port {
      # Logic reads a port after its input buffer.
      set bterm [$block findBTerm $value]
      if {$bterm eq "NULL"} {
        error "no port $value"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
          if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
          }
        }
      }
      return $net
    }
  }
  error "cone connection $key is not supported"
}

# DEAD LOGIC
# A logic cell whose outputs no longer reach anything is removed, and so
# on back through its inputs. Registers, macros and clock gates stay.
proc sweep_dead_logic {block nets} {
  set removed {}
  set ::removed_cells [dict create]
  set work $nets
  while {[llength $work] > 0} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[catch {$net getName}]} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set master [$driver getMaster]
    if {[$master getType] ne "CORE" || [$driver findITerm CLK] ne "NULL" || [$driver findITerm GCLK] ne "NULL"} {
      continue
    }
    set outputs_used 0
    set inputs {}
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$other ne $net && [llength [$other getITerms]] > 1} {
          set outputs_used 1
        }
      } else {
        lappend inputs $other
      }
    }
    if {$outputs_used} {
      continue
    }
    lappend removed [$driver getName]
    lassign [inst_centre $driver] x y
    dict set ::removed_cells [$driver getName] [list [$master getName] $x $y [lsort -unique [lmap input $inputs {tree_root $input}]]]
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    lappend work {*}$inputs
  }
  return $removed
}

# BUFFER TREES
# Buffers copy a signal onto several nets. A new load takes the copy whose
# driver lies nearest, as the loads of the signed-off layout do.
proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer $driver] || [buffer_input $driver] eq "NULL"} {
      break
    }
    set net [buffer_input $driver]
  }
  return $net
}

proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Each new input pin on a copied signal moves to the copy nearest to its cell.
proc nearest_copies {block insts own_nets} {
  set moved 0
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [dict exists $own_nets [$net getName]]
          || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set best $net
      set best_distance -1
      foreach copy [tree_nets [tree_root $net]] {
        set driver [net_driver $copy]
        if {$driver eq "NULL"} {
          continue
        }
        lassign [inst_centre $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $copy
          set best_distance $distance
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
  return $moved
}

# PLACEMENT
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Nets with many pins (resets, enables) say little about where a cell
# belongs, so they are left out of the mean.
proc place_near_connections {block insts {anchors {}}} {
  set estimate [dict create]
  dict for {inst place} $anchors {
    dict set estimate $inst $place
  }
  for {set round 0} {$round < 30} {incr round} {
    foreach inst $insts {
      if {[dict exists $anchors $inst]} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $estimate $neighbour]} {
            lassign [dict get $estimate $neighbour] x y
          } elseif {[$neighbour getPlacementStatus] in {PLACED LOCKED FIRM}} {
            lassign [inst_centre $neighbour] x y
          } else {
            continue
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] > 0} {
        dict set estimate $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
          [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }
  foreach inst $insts {
    if {![dict exists $estimate $inst]} {
      error "new cell [$inst getName] connects to nothing placed"
    }
    lassign [dict get $estimate $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }
}

# A new cell of the same kind as a removed one, on the same signals, takes
# its place, since the old cones were placed and timed by the whole flow.
proc removed_cell_places {insts} {
  set anchors [dict create]
  set taken [dict create]
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    set roots {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend roots [tree_root [$iterm getNet]]
      }
    }
    set roots [lsort -unique $roots]
    set best ""
    set best_score 0
    dict for {name removed} $::removed_cells {
      lassign $removed removed_master x y removed_roots
      if {$removed_master ne $master || [dict exists $taken $name]} {
        continue
      }
      set score 0
      foreach root $roots {
        if {$root in $removed_roots} {
          incr score
        }
      }
      if {$score > $best_score} {
        set best $name
        set best_score $score
      }
    }
    if {$best ne ""} {
      dict set taken $best 1
      lassign [dict get $::removed_cells $best] removed_master x y
      dict set anchors $inst [list $x $y]
    }
  }
  return $anchors
}

proc nearest_inst {inst candidates} {
  lassign [inst_centre $inst] x y
  set best "NULL"
  set best_distance 0
  foreach candidate $candidates {
    lassign [inst_centre $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# SCAN CHAINS
# A chain runs from its scan input through SI and QN of each flop, with
# buffers between some of them. The scan pins reached from a net through
# buffers and inverters name the next flop.
proc scan_pins_reached {net} {
  set reached {}
  set work [list $net]
  set seen [dict create]
  while {[llength $work] > 0} {
    set current [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      lappend reached [list PORT $bterm]
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend reached [list SI $iterm]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend work [$output getNet]
          }
        }
      }
    }
  }
  return $reached
}

proc trace_scan_chain {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while 1 {
    set reached [scan_pins_reached $net]
    set scan_inputs [lsearch -all -inline -index 0 $reached SI]
    if {[llength $scan_inputs] == 0} {
      break
    }
    if {[llength $scan_inputs] > 1} {
      error "scan chain $chain branches after [llength $members] flops"
    }
    set flop [[lindex $scan_inputs 0 1] getInst]
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $members] > 100000} {
      error "scan chain $chain does not end"
    }
  }
  return $members
}

# A new flop goes in after its nearest member, taking the net that fed the
# next member's scan input, so any hold buffers there stay in front of it.
proc insert_in_chain {block members inst} {
  set nearest [nearest_inst $inst $members]
  set index [lsearch -exact $members $nearest]
  set output [pin_net $block $inst QN]
  if {$index < [llength $members] - 1} {
    set next [lindex $members [expr {$index + 1}]]
    set position [expr {$index + 1}]
  } else {
    set next $nearest
    set position $index
  }
  set next_input [$next findITerm SI]
  set feed [$next_input getNet]
  $next_input disconnect
  $next_input connect $output
  [$inst findITerm SI] connect $feed
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  return [linsert $members $position $inst]
}
