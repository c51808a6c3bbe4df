# SPARE CELLS
# Islands of spare cells for metal-only fixes. Each island holds the mix of
# the level's settings and one tie cell, which holds every spare input low,
# so that a metal change frees a spare by cutting its inputs from the tie
# net. Outputs stay open. A flop takes the clock net of the nearest clock
# pin behind the root gate or at a clock port, since a tied clock pin
# leaves the register unclocked for the timer.

proc spare_skipped_master {name} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $name]
}

# Centres of the level's own logic cells, in database units.
proc logic_cell_centres {block} {
  set centres {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [spare_skipped_master [$master getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $centres
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ISLAND PLACES
# The logic cells are binned on a square grid, and islands are chosen among
# the occupied bins, each time the bin that brings the most bins still
# uncovered within the cover radius, until every occupied bin is covered.
# An island then stands on the logic cell nearest its bin's centre, so it
# lies on rows that hold logic.
proc spare_island_places {block radius bin} {
  set centres [logic_cell_centres $block]
  if {[llength $centres] == 0} {
    error "no logic cells to place spare islands among"
  }
  set bins [dict create]
  foreach centre $centres {
    lassign $centre x y
    dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $centre
  }
  set keys [dict keys $bins]
  set points {}
  foreach key $keys {
    lappend points [list [expr {([lindex $key 0] + 0.5) * $bin}] [expr {([lindex $key 1] + 0.5) * $bin}]]
  }
  set count [llength $points]
  set reach [dict create]
  for {set i 0} {$i < $count} {incr i} {
    set near {}
    for {set j 0} {$j < $count} {incr j} {
      if {[manhattan [lindex $points $i] [lindex $points $j]] <= $radius} {
        lappend near $j
      }
    }
    dict set reach $i $near
  }

  set uncovered [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict set uncovered $i 1
  }
  set islands {}
  while {[dict size $uncovered] > 0} {
    set best -1
    set best_gain 0
    for {set i 0} {$i < $count} {incr i} {
      set gain 0
      foreach j [dict get $reach $i] {
        if {[dict exists $uncovered $j]} {
          incr gain
        }
      }
      if {$gain > $best_gain} {
        set best $i
        set best_gain $gain
      }
    }
    foreach j [dict get $reach $best] {
      dict unset uncovered $j
    }
    set middle [lindex $points $best]
    set nearest ""
    foreach centre [dict get $bins [lindex $keys $best]] {
      if {$nearest eq "" || [manhattan $centre $middle] < [manhattan $nearest $middle]} {
        set nearest $centre
      }
    }
    lappend islands $nearest
  }
  return $islands
}

# CLOCK LEAVES
# Every clock pin of a register, a clock gate or a tile on a net that the
# root clock gate or a clock port drives, with its centre. A flop behind a
# register's own write gate would be clocked only with that register, and
# the SRAMs' clock net is built apart from the tree.
proc spare_clock_sinks {block root_gate} {
  set sinks {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$master isBlock] ? ![string match *clk [$mterm getName]] : [$mterm getName] ne "CLK"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {[llength [$net getBTerms]] == 0 && ($driver eq "NULL" || [[$driver getInst] getName] ne $root_gate)} {
        continue
      }
      set box [$iterm getBBox]
      lappend sinks [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $sinks
}

# INSERTION
proc insert_spares {mix radius bin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set islands [spare_island_places $block $radius $bin]
  set clock_sinks [spare_clock_sinks $block $::spare_clock_gate]
  if {[llength $clock_sinks] == 0} {
    error "no clock pins found for the spare flops"
  }
  set tie_master [$db findMaster $::spare_tie_cell]
  set cells {}
  set index 0
  foreach island $islands {
    set island_name [format i%02d $index]
    lassign $island x y
    set low [odb::dbNet_create $block spare_${island_name}_low]
    set tie [odb::dbInst_create $block $tie_master spare_${island_name}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    [$tie findITerm $::spare_tie_pin] connect $low
    lappend cells $tie

    set nearest_net ""
    foreach entry $clock_sinks {
      lassign $entry net sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$nearest_net eq "" || $distance < $nearest_distance} {
        set nearest_net $net
        set nearest_distance $distance
      }
    }

    foreach {kind master_name count} $mix {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no spare master $master_name"
      }
      for {set n 0} {$n < $count} {incr n} {
        set inst [odb::dbInst_create $block $master spare_${island_name}_${kind}_$n]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
            $iterm connect $nearest_net
          } else {
            $iterm connect $low
          }
        }
        lappend cells $inst
      }
    }
    incr index
  }
  puts "inserted [llength $islands] spare islands of [llength $cells] cells"
  return $cells
}

# After legalization the spares are held where they stand, and no repair
# may size, buffer or remove them or their tie nets.
proc hold_spares {cells list_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $list_file w]
  puts $stream "# name kind master island x_um y_um orient net"
  foreach inst $cells {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set name [$inst getName]
    if {![regexp {^spare_(i[0-9]+)_(tie|([a-z0-9]+)_[0-9]+)$} $name -> island whole kind]} {
      error "spare name $name not understood"
    }
    if {$whole eq "tie"} {
      set kind tie
    }
    set low [$block findNet spare_${island}_low]
    $low setDoNotTouch 1
    lassign [$inst getLocation] x y
    puts $stream [format "%s %s %s %s %.3f %.3f %s %s" $name $kind [[$inst getMaster] getName] $island \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] [$low getName]]
  }
  close $stream
}
