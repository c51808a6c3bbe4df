# CHECKS OF THIS SESSION
# The crosstalk bounds run the same analysis with coupling scaled, each on
# one side only, under a verdict of their own.
set tag [expr {[info exists ::env(FLAT_TAG)] ? $::env(FLAT_TAG) : "FLAT-TIMING"}]
set sides {}
foreach check [expr {[info exists ::env(FLAT_CHECKS)] ? $::env(FLAT_CHECKS) : "setup hold"}] {
  switch -- $check {
    setup { lappend sides setup max }
    hold { lappend sides hold min }
    default { error "unknown check $check" }
  }
}
set listed_ends [expr {[info exists ::env(FLAT_LIST)] ? $::env(FLAT_LIST) : 0}]

# Routed length of each net in um, by owner (cluster or tile), from files
# of lines "net length".
proc read_lengths {files} {
  set lengths [dict create cluster {} tile {}]
  foreach entry $files {
    lassign [split $entry =] owner file
    if {$owner ni {cluster tile}} {
      error "length file $entry has no owner cluster= or tile="
    }
    set channel [open $file r]
    set table {}
    while {[gets $channel line] >= 0} {
      if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
        close $channel
        error "line '$line' of $file not understood"
      }
      dict set table [lindex $line 0] [lindex $line 1]
    }
    close $channel
    if {[dict size $table] == 0} {
      error "no net in $file"
    }
    dict set lengths $owner $table
  }
  return $lengths
}

# Ground and coupling capacitance in fF of the named nets of one SPEF file,
# as a dictionary from net name to the pair. A coupling capacitor is listed
# under both of its nets, so each net counts it once.
proc spef_capacitance {file names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name {}
  }
  set mapped [dict create]
  set found [dict create]
  set scale ""
  set section ""
  set net ""
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {$line eq ""} {
      continue
    }
    if {[string index $line 0] eq "*"} {
      if {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
        set name [string map {\\ {}} $name]
        if {[dict exists $wanted $name]} {
          dict set mapped $index $name
        }
        continue
      }
      set section ""
      switch -glob -- $line {
        {\*C_UNIT *} {
          switch [lrange $line 1 2] {
            {1 PF} { set scale 1000.0 }
            {1 FF} { set scale 1.0 }
            default { error "capacitance unit [lrange $line 1 2] of $file not known" }
          }
        }
        {\*NAME_MAP*} {
          set section map
        }
        {\*D_NET *} {
          regexp {^\*D_NET\s+(\S+)} $line -> key
          if {[dict exists $mapped $key]} {
            set net [dict get $mapped $key]
          } elseif {[dict exists $wanted [string map {\\ {}} $key]]} {
            set net [string map {\\ {}} $key]
          } else {
            set net ""
          }
          if {$net ne ""} {
            dict set found $net {0.0 0.0}
          }
        }
        {\*CAP*} {
          if {$net ne ""} {
            set section cap
          }
        }
        {\*END*} {
          set net ""
        }
      }
    } elseif {$section eq "cap"} {
      set fields [regexp -all -inline {\S+} $line]
      lassign [dict get $found $net] ground coupling
      switch [llength $fields] {
        3 { set ground [expr {$ground + [lindex $fields 2] * $scale}] }
        4 { set coupling [expr {$coupling + [lindex $fields 3] * $scale}] }
        default { error "capacitor line '$line' of $file not understood" }
      }
      dict set found $net [list $ground $coupling]
    }
  }
  close $channel
  if {$scale eq ""} {
    error "no capacitance unit in $file"
  }
  return $found
}

if {[catch {
  source scripts/flat_design.tcl
  set lengths [read_lengths [expr {[info exists ::env(FLAT_LENGTHS)] ? $::env(FLAT_LENGTHS) : ""}]]

  # SLACK
  set figures {}
  foreach {check side} $sides {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    dict set figures $check [list $worst $total $failing]
    puts [format "%s %s %s %s WNS %.1f ps TNS %.1f ps failing endpoints %d, coupling factor %s" \
      $tag $corner $mode $check $worst $total $failing $coupling_factor]
  }

  # WORST PATHS
  foreach {check side} $sides {
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout net} -digits 1
  }

  # ENDPOINTS AND THEIR NETS
  # Each listed endpoint's data path is walked from the endpoint back to its
  # startpoint. Every net on it is counted from its highest level down into
  # each tile that it enters, which is the wire that the timer annotated from
  # the cluster's and the tiles' SPEF.
  proc path_nets {end} {
    set start_pin [get_property $end startpoint]
    set stages {}
    foreach pin [[$end path] pins] {
      set direction [get_property $pin direction]
      if {$direction eq "output" || ($direction eq "input" && [get_property $pin is_port])} {
        # An output that drives nothing has no net.
        set pin_net [get_nets -quiet -of_objects $pin]
        if {[llength $pin_net] == 1 && $pin_net ne "NULL"} {
          set net [$pin_net highest_connected_net]
          set segments {}
          set iterator [$net connected_pin_iterator]
          while {[$iterator has_next]} {
            set connected [$iterator next]
            if {[get_property $connected is_hierarchical]} {
              continue
            }
            set owner cluster
            set copy ""
            set name [get_full_name $net]
            foreach tile $::tiles {
              set prefix "[get_full_name $tile]/"
              if {[string first $prefix [get_full_name $connected]] == 0} {
                set owner tile
                set copy [get_full_name $tile]
                set name [string range [get_full_name [get_nets -of_objects $connected]] [string length $prefix] end]
                break
              }
            }
            if {[lsearch -exact $segments [list $owner $name $copy]] < 0} {
              lappend segments [list $owner $name $copy]
            }
          }
          $iterator finish
          lappend stages [list [get_full_name $pin] $net $segments]
        }
      }
      if {[get_full_name $pin] eq [get_full_name $start_pin]} {
        break
      }
    }
    return [lreverse $stages]
  }

  proc tile_of {name} {
    if {[regexp {^(g_tile\[\d+\]\.u_tile)/} $name -> tile]} {
      return $tile
    }
    return ""
  }

  # SRAM read: launched by an SRAM. Tile-internal: both ends in one tile.
  # Bus: the path enters or leaves a tile. Other: the top's own paths.
  proc path_class {end} {
    set start_pin [get_property $end startpoint]
    if {![get_property $start_pin is_port]} {
      set start_cell [get_cells -of_objects $start_pin]
      if {[string match fakeram* [get_property $start_cell ref_name]]} {
        return "SRAM read"
      }
    }
    set from [tile_of [get_full_name $start_pin]]
    set to [tile_of [get_full_name [$end pin]]]
    if {$from ne "" && $from eq $to} {
      return "tile-internal"
    }
    if {$from ne "" || $to ne ""} {
      return "bus"
    }
    return "other"
  }

  set faults {}
  set ends_by_check {}
  set names [dict create cluster {} tile {}]
  foreach {check side} $sides {
    if {$listed_ends <= 0} {
      continue
    }
    set ends [find_timing_paths -path_delay $side -group_path_count $listed_ends -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      error "no constrained $check path"
    }
    set entries {}
    foreach end [lrange $ends 0 [expr {$listed_ends - 1}]] {
      set stages [path_nets $end]
      foreach stage $stages {
        foreach segment [lindex $stage 2] {
          lassign $segment owner name
          dict lappend names $owner $name
        }
      }
      lappend entries [list $end $stages]
    }
    dict set ends_by_check $check $entries
  }
  set spef_caps [dict create cluster {} tile {}]
  if {[llength [dict get $names cluster]] && $extracted} {
    dict set spef_caps cluster [spef_capacitance $cluster_spef [lsort -unique [dict get $names cluster]]]
  }
  if {[llength [dict get $names tile]]} {
    dict set spef_caps tile [spef_capacitance $tile_spef [lsort -unique [dict get $names tile]]]
  }

  # Each net's ground and coupling capacitance from the SPEF, and its length,
  # summed over its segments. A wire whose coupling the timer did not scale
  # would read as if it had been annotated, so the annotated capacitance is
  # compared with the SPEF's ground plus the factor times its coupling.
  proc net_figures {net segments} {
    set ground 0.0
    set coupling 0.0
    set length 0.0
    set complete 1
    foreach segment $segments {
      lassign $segment owner name
      if {[dict exists $::spef_caps $owner $name]} {
        lassign [dict get $::spef_caps $owner $name] segment_ground segment_coupling
        set ground [expr {$ground + $segment_ground}]
        set coupling [expr {$coupling + $segment_coupling}]
      } else {
        set complete 0
      }
      if {[dict exists $::lengths $owner $name]} {
        set length [expr {$length + [dict get $::lengths $owner $name]}]
      } elseif {[dict size [dict get $::lengths $owner]]} {
        error "net $name of the $owner has no length"
      }
    }
    set wire [sta::capacitance_sta_ui [$net wire_capacitance [sta::cmd_scene] max]]
    return [list $complete $wire $ground $coupling $length]
  }

  set compared 0
  dict for {check entries} $ends_by_check {
    puts ""
    puts "$check endpoints, worst first, coupling factor $coupling_factor; the net is the path's longest"
    puts [format "%9s  %-13s  %-44s  %-44s  %-44s  %7s  %6s" "slack ps" class endpoint startpoint net "um" share]
    foreach entry $entries {
      lassign $entry end stages
      set longest {}
      foreach stage $stages {
        lassign $stage driver net segments
        lassign [net_figures $net $segments] complete wire ground coupling length
        if {!$complete} {
          lappend faults "net [get_full_name $net] has no parasitics in its SPEF"
          continue
        }
        if {$coupling > 0} {
          set expected [expr {$ground + $coupling_factor * $coupling}]
          if {abs($wire - $expected) > 0.005 * max($expected, 0.001)} {
            lappend faults [format "net %s annotated %.3f fF against %.3f fF from its SPEF" [get_full_name $net] $wire $expected]
          }
          incr compared
        }
        set share [expr {$ground + $coupling > 0 ? 100.0 * $coupling / ($ground + $coupling) : 0.0}]
        if {$longest eq "" || $length > [lindex $longest 1] || ($length == [lindex $longest 1] && $ground + $coupling > [lindex $longest 3])} {
          set longest [list [get_full_name $net] $length $share [expr {$ground + $coupling}]]
        }
      }
      lassign $longest net_name length share
      puts [format "%9.1f  %-13s  %-44s  %-44s  %-44s  %7.1f  %5.1f%%" [sta::time_sta_ui [$end slack]] \
        [path_class $end] [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]] $net_name $length $share]
    }
  }
  # A SPEF copy without coupling, as the hold margin's measurement reads,
  # is declared by FLAT_COUPLING_EXPECTED=0.
  set coupling_expected [expr {[info exists ::env(FLAT_COUPLING_EXPECTED)] ? $::env(FLAT_COUPLING_EXPECTED) : 1}]
  if {$listed_ends > 0 && $coupling_expected && $compared == 0} {
    lappend faults "no net of the listed paths found with coupling in the SPEF"
  }
  if {!$coupling_expected && $compared > 0} {
    lappend faults "$compared nets of the listed paths have coupling in a SPEF declared without it"
  }

  # VERDICT
  dict for {check values} $figures {
    if {[lindex $values 0] < 0} {
      lappend faults "$check slack [format %.1f [lindex $values 0]] ps"
    }
  }
  if {!$extracted} {
    lappend faults "cluster wires not extracted"
  }
  if {$unannotated > 0 || $partial > 0} {
    lappend faults "$unannotated unannotated and $partial partially annotated drivers"
  }
  puts "runtime [elapsed] s"
  set faults [lsort -unique $faults]
  if {[llength $faults]} {
    puts "$tag $corner $mode FAIL [join [lrange $faults 0 9] {, }]"
    exit 1
  }
  puts "$tag $corner $mode PASS"
} message]} {
  puts "$tag FAIL $message"
  puts $::errorInfo
  exit 1
}
exit 0
