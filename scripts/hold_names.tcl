read_db $::env(HOLD_DATABASE)

set channel [open $::env(HOLD_NAMES) w]
set count 0
foreach instance [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$instance getName]]} {
    puts $channel "[$instance getName] [[$instance getMaster] getName]"
    incr count
  }
}
close $channel
puts "hold buffers in $::env(HOLD_DATABASE): $count"
