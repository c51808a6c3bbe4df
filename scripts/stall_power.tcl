source flow/common/platform.tcl

set design $::env(POWER_DESIGN)
set corner $::env(POWER_CORNER)
set output $::env(POWER_OUTPUT)

# LIBRARIES AND NETLIST
foreach file [set liberty_$corner] {
  read_liberty $file
}
set standard_libraries [lmap library [get_libs *] {get_name $library}]
read_liberty $sram_lib

# The top takes the tiles as macros of their Liberty view, which gives the
# SPEF the tiles' bus order and the top's nets the tiles' pin loads. A
# black box numbers a bus from its first connection and would leave every
# tile pin out of the parasitics.
if {$::env(POWER_BLOCK_LIBERTY) ne ""} {
  read_liberty $::env(POWER_BLOCK_LIBERTY)
}
read_verilog $::env(POWER_NETLIST)
link_design $design

# Macros and standard cells
# A tile without its view is a black box, which is neither.
proc library_cells {libraries} {
  set names {}
  foreach library $libraries {
    foreach lib_cell [get_lib_cells $library/*] {
      dict set names [get_name $lib_cell] 1
    }
  }
  return $names
}

set macro_libraries {}
foreach library [get_libs *] {
  if {[get_name $library] ni $standard_libraries} {
    lappend macro_libraries [get_name $library]
  }
}
set standard_names [library_cells $standard_libraries]
set macro_names [library_cells $macro_libraries]
set macros {}
set standard_cells {}
foreach cell [get_cells *] {
  set reference [get_property $cell ref_name]
  if {[dict exists $macro_names $reference]} {
    lappend macros $cell
  } elseif {[dict exists $standard_names $reference]} {
    lappend standard_cells $cell
  }
}
set standard_pins [get_pins -of_objects $standard_cells -filter "direction == input || direction == output"]

# Standard cells by threshold-voltage flavour, from the name's suffix
set flavours {R L SL}
foreach flavour $flavours {
  set flavour_cells($flavour) {}
}
foreach cell $standard_cells {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
    puts "Error: no flavour in the name of [get_full_name $cell] ([get_property $cell ref_name])"
    exit 1
  }
  lappend flavour_cells($flavour) $cell
}

# PARASITICS
# Each level has one extraction, which serves both corners because the kit
# has a single set of wire rules. Before the SPEF is read every driver
# counts as unannotated, which gives the number of drivers.
report_parasitic_annotation > $output.drivers
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}
report_parasitic_annotation -report_unannotated > $output.parasitics

proc found_count {file what} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^Found (\\d+) $what drivers\\.$" $text -> count]} {
    puts "Error: no count of $what drivers in $file"
    exit 1
  }
  return $count
}

set drivers [found_count $output.drivers unannotated]
set unannotated_drivers [found_count $output.parasitics unannotated]
set partial_drivers [found_count $output.parasitics "partially unannotated"]

# An output that drives no load has no wire to extract.
set unloaded_drivers 0
if {$::env(POWER_SPEF) ne ""} {
  set channel [open $output.parasitics]
  set listing [split [read $channel] "\n"]
  close $channel
  set section ""
  foreach line $listing {
    if {[regexp {^Found \d+ (.*) drivers\.$} $line -> section]} {
      continue
    }
    if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "Error: unannotated driver $name not found"
      exit 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
      incr unloaded_drivers
    }
  }
}

# CLOCK TREE
# No clock is defined, so that every clock pin takes the simulated activity
# and a stopped gated clock counts as stopped. The tree is found by walking
# from the clock ports through buffers, inverters and clock gates.
proc clock_tree_cells {ports} {
  set found {}
  set seen [dict create]
  set nets [get_nets $ports]
  while {[llength $nets] > 0} {
    set next {}
    foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set lib_cell [get_lib_cells -quiet -of_objects $cell]
      if {$lib_cell eq "" || [dict exists $seen $name]} {
        continue
      }
      set gate [expr {[string match ICG* [get_property $cell ref_name]] && [get_property $pin lib_pin_name] eq "CLK"}]
      if {$gate || [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        dict set seen $name 1
        lappend found $cell
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    set nets $next
  }
  return $found
}

set clock_cells [clock_tree_cells $::env(POWER_CLOCK_PORTS)]
set clock_gates {}
set clock_buffers {}
foreach cell $clock_cells {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend clock_gates $cell
  } else {
    lappend clock_buffers $cell
  }
}
set blocks [get_cells -quiet -filter "ref_name == epc_tile"]
set block_pins [llength [get_pins -quiet -of_objects $blocks]]

# MACRO OUTPUTS
# The power analysis carries activity only through cells that it can
# evaluate, so the logic behind an SRAM or tile output would take none,
# although the simulation gives each of its pins. The macros' outputs are
# therefore cut from their nets, and the loads start the propagation. Only
# the drivers are lost, and their power is the macros' own.
set macro_outputs 0
foreach pin [get_pins -quiet -of_objects $macros -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    disconnect_pin $net $pin
    incr macro_outputs
  }
}

set facts [open $output.facts w]
puts $facts "cells [llength [get_cells *]]"
puts $facts "clock_gates [llength $clock_gates]"
puts $facts "clock_buffers [llength $clock_buffers]"
puts $facts "block_pins $block_pins"
puts $facts "parasitics [expr {$::env(POWER_SPEF) ne "" ? "spef" : "none"}]"
puts $facts "drivers $drivers"
puts $facts "unannotated_drivers $unannotated_drivers"
puts $facts "unloaded_drivers $unloaded_drivers"
puts $facts "partial_drivers $partial_drivers"
puts $facts "standard_pins [llength $standard_pins]"
puts $facts "macro_outputs $macro_outputs"
foreach flavour $flavours {
  puts $facts "flavour_$flavour [llength $flavour_cells($flavour)]"
}
close $facts

# A SPEF that leaves a loaded net out ends the session here.
if {$::env(POWER_SPEF) ne "" && ($unannotated_drivers > $unloaded_drivers || $partial_drivers > 0)} {
  puts "Error: [expr {$unannotated_drivers - $unloaded_drivers}] loaded drivers without parasitics and\
    $partial_drivers partly without, see $output.parasitics"
  exit 1
}

# POWER PER WINDOW
# Only the tiles' pins may lack activity, since each tile has a session of
# its own. A shortfall ends the session before the long power analysis.

foreach {window activity} $::env(POWER_ACTIVITY) {
  read_saif -scope $design $activity
  report_activity_annotation > $output.$window.annotation
  set channel [open $output.$window.annotation]
  set annotation [read $channel]
  close $channel
  if {![regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated]} {
    puts "Error: no count of unannotated pins in $output.$window.annotation"
    exit 1
  }
  if {$unannotated > $block_pins} {
    puts "Error: $unannotated pins without activity from $activity"
    exit 1
  }
  report_power -digits 4 > $output.$window.power
  report_power -digits 4 -instances $clock_gates > $output.$window.gates
  report_power -digits 4 -instances $clock_buffers > $output.$window.buffers

  # A flavour without cells gets an empty report, since an empty list would
  # report the whole design.
  foreach flavour $flavours {
    if {[llength $flavour_cells($flavour)] > 0} {
      report_power -digits 4 -instances $flavour_cells($flavour) > $output.$window.flavour_$flavour
    } else {
      close [open $output.$window.flavour_$flavour w]
    }
  }

  # Where the power took each pin's activity from
  set origins [dict create]
  foreach pin $standard_pins {
    dict incr origins [lindex [get_property $pin activity] 2]
  }
  set channel [open $output.$window.origins w]
  dict for {origin count} $origins {
    puts $channel "$origin $count"
  }
  close $channel
}
