# HOLD CELL TAKE-BACK
# A hold cell is taken back when the worst hold path through it keeps the
# margin without its delay and without all the delay already taken off the
# paths to any of its endpoints.
proc hold_cell_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch -- [$mterm getIoType] {
      INPUT { set input $iterm }
      OUTPUT { set output $iterm }
    }
  }
  return [list $input $output]
}

proc pin_arrival_min {pin} {
  set arrivals {}
  foreach property {arrival_min_rise arrival_min_fall} {
    set value [get_property $pin $property]
    if {$value eq "" || abs($value) > 1e9} {
      return ""
    }
    lappend arrivals $value
  }
  return $arrivals
}

proc hold_cells_to_take_back {margin report_file {kept {}}} {
  set block [ord::get_db_block]
  set report [open $report_file w]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }
    if {[dict exists $kept [$inst getName]]} {
      puts $report "[$inst getName] kept: in a protected cone"
      continue
    }
    lassign [hold_cell_pins $inst] input output
    if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"
        || [llength [[$output getNet] getBTerms]] > 0} {
      puts $report "[$inst getName] kept: a port or an open pin"
      continue
    }
    set in_pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
    set out_pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
    set in_arrival [pin_arrival_min $in_pin]
    set out_arrival [pin_arrival_min $out_pin]
    set slack [get_property $out_pin slack_min]
    if {$in_arrival eq "" || $out_arrival eq "" || $slack eq "" || abs($slack) > 1e9} {
      puts $report "[$inst getName] kept: no timed path"
      continue
    }
    set delay [expr {max([lindex $out_arrival 0] - [lindex $in_arrival 0], [lindex $out_arrival 1] - [lindex $in_arrival 1])}]
    lappend candidates [list $inst $delay $slack $out_pin]
  }

  # Cells with the most slack to spare go first.
  set candidates [lsort -real -decreasing -index 2 $candidates]
  set spent [dict create]
  set taken {}
  foreach candidate $candidates {
    lassign $candidate inst delay slack out_pin
    set endpoints [get_fanout -from $out_pin -endpoints_only -flat]
    set worst_spent 0.0
    foreach endpoint $endpoints {
      set name [get_full_name $endpoint]
      if {[dict exists $spent $name]} {
        set worst_spent [expr {max($worst_spent, [dict get $spent $name])}]
      }
    }
    set left [expr {$slack - $delay - $worst_spent}]
    if {$left < $margin} {
      puts $report [format "%s kept: slack %.1f ps, delay %.1f ps, spent %.1f ps" [$inst getName] $slack $delay $worst_spent]
      continue
    }
    foreach endpoint $endpoints {
      set name [get_full_name $endpoint]
      dict set spent $name [expr {$worst_spent + $delay}]
    }
    lappend taken $inst
    puts $report [format "%s taken back: slack %.1f ps, delay %.1f ps, %d endpoints" [$inst getName] $slack $delay [llength $endpoints]]
  }
  puts $report "[llength $taken] of [llength $candidates] hold cells taken back"
  close $report
  return $taken
}

# The cell's loads move to its input net, and the cell and its output net
# are removed.
proc take_back_hold_cell {inst} {
  lassign [hold_cell_pins $inst] input output
  set in_net [$input getNet]
  set out_net [$output getNet]
  foreach iterm [$out_net getITerms] {
    if {$iterm ne $output} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  $input disconnect
  $output disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
