# MODE
# The Miller run estimates crosstalk and has no limit to meet, so it reports
# its slack and fails only when it cannot run or annotate the wires.
set miller [info exists ::env(FLAT_MILLER)]
set tag [expr {$miller ? "FLAT-TIMING-MILLER" : "FLAT-TIMING"}]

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

  # SLACK
  set figures {}
  set checks [expr {$miller ? {setup max} : {setup max hold min}}]
  foreach {check side} $checks {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    dict set figures $check [list $worst $total $failing]
    if {!$miller} {
      puts [format "FLAT-TIMING %s %s %s WNS %.1f ps TNS %.1f ps failing endpoints %d" \
        $corner $mode $check $worst $total $failing]
    }
  }

  # WORST PATHS
  if {!$miller} {
    foreach side {max min} {
      report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
    }
  }

  # WORST ENDPOINTS
  set faults {}
  if {$miller} {
    set ends [lrange [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9]
    if {[llength $ends] == 0} {
      error "no constrained setup path"
    }
    puts "worst setup endpoints, coupling factor $coupling_factor"
    puts [format "%10s  %-60s  %s" "slack ps" endpoint startpoint]
    foreach end $ends {
      puts [format "%10.1f  %-60s  %s" [sta::time_sta_ui [$end slack]] \
        [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
    }
    puts ""

    # NETS OF THE WORST PATH
    # The path's pins run from the endpoint back through the launching clock
    # tree, so the walk stops at the startpoint. Each net is counted from its
    # highest level down into every tile that it enters, which is the wire the
    # timer annotated from the cluster's and the tiles' SPEF.
    set worst_end [lindex $ends 0]
    set start_pin [get_property $worst_end startpoint]
    set stages {}
    foreach pin [[$worst_end path] pins] {
      set direction [get_property $pin direction]
      if {$direction eq "output" || ($direction eq "input" && [get_property $pin is_port])} {
        if {[llength [get_nets -quiet -of_objects $pin]]} {
          set net [[get_nets -of_objects $pin] highest_connected_net]
          set segments {}
          set iterator [$net connected_pin_iterator]
          while {[$iterator has_next]} {
            set connected [$iterator next]
            if {[get_property $connected is_hierarchical]} {
              continue
            }
            set owner cluster
            set name [get_full_name $net]
            foreach tile $tiles {
              set prefix "[get_full_name $tile]/"
              if {[string first $prefix [get_full_name $connected]] == 0} {
                set owner [get_full_name $tile]
                set name [string range [get_full_name [get_nets -of_objects $connected]] [string length $prefix] end]
                break
              }
            }
            if {[lsearch -exact $segments [list $owner $name]] < 0} {
              lappend segments [list $owner $name]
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
    set stages [lreverse $stages]

    set cluster_names {}
    set tile_names {}
    foreach stage $stages {
      foreach segment [lindex $stage 2] {
        lassign $segment owner name
        if {$owner eq "cluster"} {
          lappend cluster_names $name
        } else {
          lappend tile_names $name
        }
      }
    }
    set spef_caps [dict create cluster {} tile {}]
    if {[llength $cluster_names] && $extracted} {
      dict set spef_caps cluster [spef_capacitance $cluster_spef $cluster_names]
    }
    if {[llength $tile_names]} {
      dict set spef_caps tile [spef_capacitance $tile_spef $tile_names]
    }

    # A wire whose coupling the timer did not scale would read as if it had
    # been annotated, so each net's annotated capacitance is compared with
    # its SPEF ground plus the factor times its coupling.
    puts "nets of the worst setup path, driver first, capacitance in fF"
    puts [format "%-55s  %-45s  %8s  %8s  %8s  %8s" net driver wire ground coupling share]
    set compared 0
    foreach stage $stages {
      lassign $stage driver net segments
      set wire [sta::capacitance_sta_ui [$net wire_capacitance [sta::cmd_scene] max]]
      set ground 0.0
      set coupling 0.0
      set complete 1
      foreach segment $segments {
        lassign $segment owner name
        set source [expr {$owner eq "cluster" ? "cluster" : "tile"}]
        if {[dict exists $spef_caps $source $name]} {
          lassign [dict get $spef_caps $source $name] segment_ground segment_coupling
          set ground [expr {$ground + $segment_ground}]
          set coupling [expr {$coupling + $segment_coupling}]
        } else {
          set complete 0
        }
      }
      if {!$complete} {
        puts [format "%-55s  %-45s  %8.3f  %8s  %8s  %8s" [get_full_name $net] $driver $wire - - -]
        continue
      }
      set share [expr {$ground + $coupling > 0 ? 100.0 * $coupling / ($ground + $coupling) : 0.0}]
      puts [format "%-55s  %-45s  %8.3f  %8.3f  %8.3f  %7.1f%%" [get_full_name $net] $driver $wire $ground $coupling $share]
      if {$coupling > 0} {
        set expected [expr {$ground + $coupling_factor * $coupling}]
        if {abs($wire - $expected) > 0.005 * $expected} {
          lappend faults [format "net %s annotated %.3f fF against %.3f fF from its SPEF" [get_full_name $net] $wire $expected]
        }
        incr compared
      }
    }
    if {$compared == 0} {
      lappend faults "no net of the worst path found with coupling in the SPEF"
    }
    puts ""
    report_checks -path_delay max -to [$worst_end pin] -format full_clock_expanded -fields {slew capacitance fanout net} -digits 1
  }

  # VERDICT
  if {!$miller} {
    dict for {check values} $figures {
      if {[lindex $values 0] < 0} {
        lappend faults "$check slack [format %.1f [lindex $values 0]] ps"
      }
    }
  }
  if {!$extracted} {
    lappend faults "cluster wires not extracted"
  }
  if {$unannotated > 0 || $partial > 0} {
    lappend faults "$unannotated unannotated and $partial partially annotated drivers"
  }
  puts "runtime [elapsed] s"
  if {[llength $faults]} {
    puts "$tag $corner $mode FAIL [join $faults {, }]"
    exit 1
  }
  if {$miller} {
    lassign [dict get $figures setup] worst total failing
    puts [format "FLAT-TIMING-MILLER %s %s setup WNS %.1f ps TNS %.1f ps, %d endpoints negative, coupling factor %s" \
      $corner $mode $worst $total $failing $coupling_factor]
  } else {
    puts "FLAT-TIMING $corner $mode PASS"
  }
} message]} {
  puts "$tag FAIL $message"
  exit 1
}
exit 0
