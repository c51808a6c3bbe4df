source flow/common/platform.tcl

set design $::env(POWER_DESIGN)
set corner $::env(POWER_CORNER)
set output $::env(POWER_OUTPUT)

# LIBRARIES AND NETLIST
foreach file [set liberty_$corner] {
  read_liberty $file
}
read_liberty $sram_lib
read_verilog $::env(POWER_NETLIST)
link_design $design

# The tile's SPEF is extracted once, at the slow corner, and serves both
# corners, because the kit has a single set of wire rules.
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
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
set blackboxes [get_cells -quiet -filter "ref_name == epc_tile"]
set blackbox_pins [llength [get_pins -quiet -of_objects $blackboxes]]

set facts [open $output.facts w]
puts $facts "cells [llength [get_cells *]]"
puts $facts "clock_gates [llength $clock_gates]"
puts $facts "clock_buffers [llength $clock_buffers]"
puts $facts "blackbox_pins $blackbox_pins"
puts $facts "parasitics [expr {$::env(POWER_SPEF) ne "" ? "spef" : "none"}]"
close $facts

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
  if {$unannotated > $blackbox_pins} {
    puts "Error: $unannotated pins without activity from $activity"
    exit 1
  }
  report_power -digits 4 > $output.$window.power
  report_power -digits 4 -instances $clock_gates > $output.$window.gates
  report_power -digits 4 -instances $clock_buffers > $output.$window.buffers
}
