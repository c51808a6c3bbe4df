# THRESHOLD-VOLTAGE RECOVERY
# A cell moves to a slower flavour of the same footprint when every pin of
# it keeps more than the margin of setup slack. Cells that drive clocks,
# clock gates, ties, taps, fillers and macros keep their flavour. A swap
# needs no new placement or routing, because the flavours share their
# layout apart from the threshold implant.

proc flavour_of {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
    return $flavour
  }
  return ""
}

proc with_flavour {master_name flavour} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name "_ASAP7_75t_$flavour" name
  return $name
}

proc recovery_candidate {inst from} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 0
  }
  set name [$master getName]
  if {[flavour_of $name] ne $from || [$inst isDoNotTouch]} {
    return 0
  }
  if {[string match ICG* $name] || [string match TIE* $name] || [string match TAPCELL* $name]
      || [string match FILLER* $name] || [string match DECAP* $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# The timer names a cell as written, the database with its brackets
# escaped, and the swaps are kept by the database's name.
proc database_name {name} {
  string map {"[" "\\[" "]" "\\]"} $name
}

proc barred {name} {
  expr {$name in $::recovery_barred_cells}
}

proc worst_pin_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells on paths under the margin, and the other loads of their nets and of
# the capture register's clock, as a dict of instance names. A load's input
# capacitance slows its driver, so a swap off the path can make it late too.
proc cells_on_late_paths {margin limit} {
  set names [dict create]
  set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count $limit \
    -endpoint_path_count 1 -sort_by_slack]
  set nets [dict create]
  foreach path_end $ends {
    # The capture register's clock net counts too, since its other loads
    # set the capture clock's arrival.
    set end_pins {}
    set end_inst [get_property [get_property $path_end endpoint] instance]
    if {$end_inst ne "" && $end_inst ne "NULL" && [get_full_name $end_inst] ne ""} {
      set end_pins [get_pins -quiet -of_objects $end_inst -filter "direction==input"]
    }
    foreach pin [concat [lmap point [get_property $path_end points] {get_property $point pin}] $end_pins] {
      set inst [get_property $pin instance]
      if {$inst ne "" && $inst ne "NULL" && [get_full_name $inst] ne ""} {
        dict set names [database_name [get_full_name $inst]] 1
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set nets [get_full_name $net] $net
      }
    }
  }
  dict for {net_name net} $nets {
    foreach load [get_pins -quiet -of_objects $net] {
      set inst [get_property $load instance]
      if {$inst ne "" && $inst ne "NULL"} {
        dict set names [database_name [get_full_name $inst]] 1
      }
    }
  }
  return [list [llength $ends] $names]
}

# Pins over their slew or capacitance limit, and the cells that drive or
# load their nets, as a count and a dict of instance names.
proc cells_over_limits {} {
  set names [dict create]
  set pins 0
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators
  }
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    incr pins
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    # The driver's own input slew counts too, so the drivers one stage
    # further back are taken as well.
    set net [get_nets -quiet -of_objects $pin]
    set members [expr {$net eq "" ? [list $pin] : [get_pins -quiet -of_objects $net]}]
    foreach member $members {
      set inst [get_property $member instance]
      if {$inst eq "" || $inst eq "NULL" || [get_full_name $inst] eq ""} {
        continue
      }
      dict set names [database_name [get_full_name $inst]] 1
      if {[get_property $member direction] ne "output"} {
        continue
      }
      foreach input [get_pins -quiet -of_objects $inst -filter "direction==input"] {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction==output"] {
          set driver_inst [get_property $driver instance]
          if {$driver_inst ne "" && $driver_inst ne "NULL" && [get_full_name $driver_inst] ne ""} {
            dict set names [database_name [get_full_name $driver_inst]] 1
          }
        }
      }
    }
  }
  return [list $pins $names]
}

# Each pass swaps the candidates with at least the margin and a guard of
# slack, then takes back the swapped cells on every path that ends under
# the margin, until none does. A swap taken back is never tried again.
# Passes with a falling guard give the cells with the most slack first
# choice.
# Cells of the combinational cones between the ports and the registers, with
# the registers that launch to an output, as a dict of database names.
# Scan and clock ports are left out, since they reach every register.
proc port_cone_cells {} {
  set inputs [get_ports -quiet [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] {^scan_}]]
  set cells [concat [get_fanin -to [all_outputs] -flat -only_cells] [get_fanout -from $inputs -flat -only_cells]]
  set names [dict create]
  foreach cell $cells {
    dict set names [database_name [get_full_name $cell]] 1
  }
  return $names
}

# Cells of the cones from and to the pins of the macros, the tiles' and the
# SRAMs' buses, as a dict of database names. Clock pins are left out.
proc macro_cone_cells {} {
  set outputs {}
  set inputs {}
  foreach macro [get_cells -quiet -filter "is_macro"] {
    foreach pin [get_pins -quiet -of_objects $macro] {
      if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} {
        continue
      }
      switch -- [get_property $pin direction] {
        output { lappend outputs $pin }
        input { lappend inputs $pin }
      }
    }
  }
  set names [dict create]
  foreach cell [concat [get_fanout -from $outputs -flat -only_cells] [get_fanin -to $inputs -flat -only_cells]] {
    if {![get_property $cell is_macro]} {
      dict set names [database_name [get_full_name $cell]] 1
    }
  }
  return $names
}

proc recover_flavour {from to margin guards report_file {protected {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set report [open $report_file a]
  set swapped [dict create]
  set blocked [dict create]
  # RVT cells and the scan flops are barred from repair, but a cell may
  # change flavour here and back.
  unset_dont_use [get_lib_cells [list */*_ASAP7_75t_$to */*_ASAP7_75t_$from]]
  puts $report "[dict size $protected] cells kept out"
  set start_late [lindex [cells_on_late_paths $margin 100000] 0]
  set start_worst [worst_slack -max]
  set start_over [lindex [cells_over_limits] 0]
  puts $report "recovery $from to $to, margin $margin ps: $start_late ends under the margin and $start_over pins over limits before"
  set late_ends $start_late
  set over $start_over

  foreach guard $guards {
    set new {}
    foreach inst [$block getInsts] {
      if {[dict exists $blocked [$inst getName]] || [dict exists $protected [$inst getName]]
          || ![recovery_candidate $inst $from]} {
        continue
      }
      set target [with_flavour [[$inst getMaster] getName] $to]
      if {[$db findMaster $target] eq "NULL" || [get_lib_cells -quiet */$target] eq ""
          || [barred $target]} {
        continue
      }
      if {[worst_pin_slack $inst] > $margin + $guard} {
        lappend new [$inst getName] [list [[$inst getMaster] getName] $target]
      }
    }
    foreach {name masters} $new {
      replace_cell [get_cells $name] [lindex $masters 1]
      dict set swapped $name $masters
    }
    puts $report "guard $guard ps: [expr {[llength $new] / 2}] cells swapped"

    for {set round 1} {$round <= 30} {incr round} {
      lassign [cells_on_late_paths $margin 100000] late_ends late_cells
      lassign [cells_over_limits] over over_cells
      set back {}
      foreach name [concat [dict keys $late_cells] [dict keys $over_cells]] {
        if {[dict exists $swapped $name]} {
          lappend back $name
          dict set blocked $name 1
        }
      }
      puts $report "  round $round: $late_ends ends under the margin, $over pins over limits, [llength $back] swaps taken back"
      if {[llength $back] == 0} {
        break
      }
      foreach name [lsort -unique $back] {
        replace_cell [get_cells $name] [lindex [dict get $swapped $name] 0]
        dict unset swapped $name
      }
    }
  }
  puts $report "kept [dict size $swapped] swaps, [dict size $blocked] taken back"
  set_dont_use $::dont_use_cells
  # A swap can shift an end by a fraction of a picosecond through slews off
  # its path, so the worst slack is held to within 1 ps of where it was.
  set end_worst [worst_slack -max]
  puts $report [format "worst setup slack %.1f ps before, %.1f ps after" $start_worst $end_worst]
  close $report
  if {$end_worst < min($start_worst, $margin) - 1.0 || $over > $start_over} {
    error "recovery $from to $to left the worst slack at $end_worst ps or more pins over limits than it found"
  }
  return [dict size $swapped]
}

proc flavour_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set flavour [flavour_of [[$inst getMaster] getName]]
    set name [[$inst getMaster] getName]
    if {$flavour ne "" && ![string match FILLER* $name] && ![string match DECAP* $name] && ![string match TAPCELL* $name]} {
      dict incr counts $flavour
    }
  }
  return $counts
}
