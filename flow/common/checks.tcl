# CONSTRAINED ENDPOINTS
# check_setup also lists endpoints whose only constraint is a delay limit from
# an unclocked input, so each endpoint that it names is looked up again, and
# only those without any timed path count.
proc check_constrained {report} {
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  }
  set file [open $report w]
  puts -nonewline $file $text

  set faults {}
  set section {}
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (are|is) \d+ (.*)\.$} $line -> verb what]} {
      set section $what
      if {![string match "unconstrained endpoint*" $section]} {
        lappend faults $line
      }
    } elseif {[string match "unconstrained endpoint*" $section] && [regexp {^\s+(\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
        lappend faults "unconstrained endpoint $name"
      }
    }
  }
  foreach fault $faults {
    puts $file "FAULT $fault"
    puts $fault
  }
  close $file
  if {[llength $faults] > 0} {
    error "[llength $faults] unconstrained or unclocked endpoints, see $report"
  }
}

# MACROS
# Every macro and hardened block is placed and fixed inside the core, on the
# manufacturing grid, in an orientation that it allows, and clear of the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  foreach fault $faults {
    puts "illegal macro: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] macro faults"
  }
  puts "macros: [llength $macros] placed legally"
}

# SUPPLIES
# The grid of each supply net is whole, and every supply pin of every cell
# is on the net of its kind.
proc check_supplies {power ground} {
  set block [ord::get_db_block]
  check_power_grid -net $power
  check_power_grid -net $ground

  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind eq "POWER"} {
        set expected $power
      } elseif {$kind eq "GROUND"} {
        set expected $ground
      } else {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults supply pins are not on their supply net"
  }
}
