# SCAN SWAP
# Every flop with a scan twin becomes that twin, keeping its name and nets.
# Flops that match an exempt pattern (the first stages of synchronizers) and
# flops without a twin (those with an asynchronous reset) stay as they are.
proc swap_scan_flops {swap_map exempt_patterns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set kept 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $swap_map $master_name]} {
      continue
    }
    set name [$inst getName]
    set exempt 0
    foreach pattern $exempt_patterns {
      if {[string match $pattern $name]} {
        set exempt 1
      }
    }
    if {$exempt} {
      incr kept
      continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $swap_map $master_name]] $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
  }
  puts "scan swap: $swapped flops swapped, $kept exempt"
  return $swapped
}

# SCAN STITCHING
# The scan flops are split by x into equal halves, one chain each, and each
# chain snakes through vertical strips from the centre outwards. The first
# strip runs north to south, so a chain starts near its scan input at the
# north centre.
proc scan_flop_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan stitching: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc order_chain {flops centre_x strip_width} {
  set strips [dict create]
  foreach flop $flops {
    lassign [scan_flop_centre $flop] x y
    set strip [expr {int(abs($x - $centre_x) / $strip_width)}]
    dict lappend strips $strip [list $flop $x $y]
  }
  set order {}
  set downward 1
  foreach strip [lsort -integer [dict keys $strips]] {
    set members [lsort -real -index 2 [dict get $strips $strip]]
    if {$downward} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend order [lindex $member 0]
    }
    set downward [expr {!$downward}]
  }
  return $order
}

# Nearest neighbour order from a start point, for a chain whose flops are
# scattered over the die. Flops are binned on a square grid, and the search
# for the next flop widens ring by ring until a ring lies farther away than
# the best flop found.
proc order_chain_nearest {flops start_x start_y bin} {
  set bins [dict create]
  set places [dict create]
  foreach flop $flops {
    lassign [scan_flop_centre $flop] x y
    dict set places $flop [list $x $y]
    dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $flop
  }
  set order {}
  set x $start_x
  set y $start_y
  set left [llength $flops]
  while {$left > 0} {
    set bin_x [expr {$x / $bin}]
    set bin_y [expr {$y / $bin}]
    set best ""
    set best_distance 0
    for {set ring 0} {$best eq "" || ($ring - 1) * $bin <= $best_distance} {incr ring} {
      for {set i [expr {$bin_x - $ring}]} {$i <= $bin_x + $ring} {incr i} {
        for {set j [expr {$bin_y - $ring}]} {$j <= $bin_y + $ring} {incr j} {
          if {max(abs($i - $bin_x), abs($j - $bin_y)) != $ring || ![dict exists $bins "$i $j"]} {
            continue
          }
          foreach flop [dict get $bins "$i $j"] {
            lassign [dict get $places $flop] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best $flop
              set best_distance $distance
              set best_bin "$i $j"
            }
          }
        }
      }
    }
    lappend order $best
    set members [dict get $bins $best_bin]
    set members [lreplace $members [lsearch -exact $members $best] [lsearch -exact $members $best]]
    if {[llength $members] == 0} {
      dict unset bins $best_bin
    } else {
      dict set bins $best_bin $members
    }
    lassign [dict get $places $best] x y
    incr left -1
  }
  return $order
}

# Threads one chain from scan_in[chain] through SI and QN of each flop in
# order to scan_out[chain].
proc thread_chain {block chain order} {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
  }

  # The RTL ties the scan output low. Its tie cell goes once nothing else uses it.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tied
    }
  }
}

proc stitch_scan_chains {scan_masters chain_count strip_width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
      lassign [scan_flop_centre $inst] x y
      lappend flops [list $inst $x]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  if {$total == 0} {
    error "scan stitching: no scan flops"
  }

  # Scan enable reaches every scan flop; the layout buffers the net.
  set enable_net [port_net $block scan_en]
  foreach flop $flops {
    [[lindex $flop 0] findITerm SE] connect $enable_net
  }

  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set strip [expr {int($strip_width * $dbu)}]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members [lmap flop [lrange $flops $first $last] {lindex $flop 0}]
    set order [order_chain $members $centre_x $strip]

    thread_chain $block $chain $order
    puts "scan chain $chain: [llength $order] flops"
  }
}
