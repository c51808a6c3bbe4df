source scripts/flat_design.tcl

set output $::env(HOLD_OUTPUT)

# An endpoint is a scan endpoint when it is a scan input or scan enable of a
# flop, or a scan output port. Every other endpoint is functional.
proc endpoint_class {endpoint} {
  if {[$endpoint is_top_level_port]} {
    return [expr {[string match scan_out* [get_full_name $endpoint]] ? "scan" : "functional"}]
  }
  return [expr {[get_property $endpoint lib_pin_name] in {SI SE} ? "scan" : "functional"}]
}

# HOLD BUFFERS OF THE TOP
# The hold repairs name their buffers hold followed by a number. Only the
# top's own are taken, so the tiles' buffers, whose names hold a slash, are
# left to the tile.
set buffers [get_cells -quiet hold*]
set targets [dict create]
set channel [open $output.buffers w]
foreach buffer $buffers {
  set lib_cell [get_lib_cells -of_objects $buffer]
  if {![get_property $lib_cell is_buffer]} {
    error "[get_full_name $buffer] ([get_name $lib_cell]) is not a buffer"
  }
  set pin [get_pins -of_objects $buffer -filter "direction == output"]
  set counts [dict create scan 0 functional 0]
  foreach endpoint [get_fanout -from $pin -endpoints_only -flat] {
    dict lappend targets $endpoint $pin
    dict incr counts [endpoint_class $endpoint]
  }
  puts $channel "[get_full_name $buffer] [get_name $lib_cell] [dict get $counts scan] [dict get $counts functional]"
}
close $channel
puts "hold buffers: [llength $buffers], endpoints after them: [dict size $targets], [elapsed] s"

# PATHS WITHOUT THEIR BUFFERS
# For each endpoint the worst hold path through any of the buffers ahead of
# it is found, and the delay of every top hold buffer on that path (input to
# output) is taken off its slack. The wire after a removed buffer and the
# changed loads are not modelled.
set channel [open $output.endpoints w]
set no_path 0
dict for {endpoint pins} $targets {
  set name [get_full_name $endpoint]
  set class [endpoint_class $endpoint]
  set ends [find_timing_paths -path_delay min -through $pins -to $endpoint -group_path_count 1]
  if {[llength $ends] == 0} {
    puts $channel "$name $class none"
    incr no_path
    continue
  }
  set end [lindex $ends 0]
  set buffered 0
  set delay 0.0
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set pin_name [get_full_name $pin]
    if {[regexp {^hold[0-9]+/[^/]+$} $pin_name] && [get_property $pin direction] eq "output"} {
      if {$previous eq ""} {
        error "hold buffer output $pin_name opens the path to $name"
      }
      set delay [expr {$delay + $arrival - $previous}]
      incr buffered
    }
    set previous $arrival
  }
  if {$buffered == 0} {
    error "the path to $name found through its hold buffers holds none"
  }
  set slack [sta::time_sta_ui [$end slack]]
  puts $channel [format "%s %s %.2f %d %.2f" $name $class $slack $buffered $delay]
}
close $channel

puts "endpoints without a path in $mode: $no_path"
puts "runtime [elapsed] s"
puts "HOLD-PATHS $corner $mode PASS"
