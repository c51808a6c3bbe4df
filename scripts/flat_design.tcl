source flow/common/platform.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set cluster_netlist $::env(FLAT_CLUSTER_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set cluster_spef $::env(FLAT_CLUSTER_SPEF)
set tile_spef $::env(FLAT_TILE_SPEF)
set sdc $::env(FLAT_SDC)
set start_seconds [clock seconds]

proc elapsed {} {
  expr {[clock seconds] - $::start_seconds}
}

# The timer's own capture runs its script in a scope of its own, so the
# caller's variables would be unknown there and its errors lost.
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $result
  }
  return $text
}

# LIBRARIES
switch $corner {
  slow { set libraries $liberty_ss }
  fast { set libraries $liberty_ff }
  default { error "unknown corner $corner" }
}
foreach lib [concat $libraries [list $sram_lib]] {
  read_liberty $lib
}

# NETLISTS
# The tile is read as a module of its own, so the timer sees every cell
# inside each copy and no Liberty view stands in for it.
read_verilog $tile_netlist
read_verilog $cluster_netlist
link_design epc_cluster

set tiles [get_cells -filter "ref_name == epc_tile" *]
if {[llength $tiles] == 0} {
  error "no epc_tile instance in $cluster_netlist"
}
foreach tile $tiles {
  if {[get_property $tile is_hierarchical] != 1} {
    error "[get_full_name $tile] is not linked to the tile's netlist"
  }
}

# PARASITICS
# The timer grounds every coupling capacitor scaled by this factor, and at 2
# it stands for neighbours that switch the other way at the same time. The
# reader scales them only when it keeps them as capacitors, and otherwise
# grounds them whole for any factor above zero, so they are kept.
set coupling_factor $::env(FLAT_COUPLING_FACTOR)
if {![string is double -strict $coupling_factor] || $coupling_factor < 0} {
  error "coupling factor '$coupling_factor' is not a number of zero or more"
}

# A name that the SPEF and the netlist spell differently is only a warning of
# the reader, and would leave its net without wires, so any warning stops.
proc read_parasitics {arguments} {
  set messages [captured { read_spef -keep_capacitive_coupling -coupling_reduction_factor $::coupling_factor {*}$arguments }]
  puts -nonewline $messages
  set warnings [regexp -all -line {^\[?Warning|^\[WARNING} $messages]
  if {$warnings > 0} {
    error "$warnings warnings while reading $arguments"
  }
}

set extracted 1
if {$cluster_spef eq ""} {
  puts "cluster wires: not extracted, placed estimate only"
  set extracted 0
} else {
  read_parasitics [list $cluster_spef]
}
foreach tile $tiles {
  read_parasitics [list -path [get_full_name $tile] $tile_spef]
}

if {$extracted} {
  set annotation [captured { report_parasitic_annotation -report_unannotated }]
} else {
  set annotation [captured { report_parasitic_annotation }]
}
puts -nonewline $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no count of unannotated drivers in the annotation report"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no count of partially annotated drivers in the annotation report"
}

# A driver whose net reaches no other pin has no wire to extract, such as an
# unused carry output or a spare tie cell, and neither has one with no net
# at all, such as a spare cell's open output, so both are counted apart.
set dangling 0
if {$extracted} {
  set listed [regexp -all -inline -line {^ (\S+)$} $annotation]
  if {![regexp {Found \d+ unannotated drivers\.(.*)Found \d+ partially unannotated drivers} $annotation -> unannotated_list]} {
    error "no list of unannotated drivers in the annotation report"
  }
  foreach {line name} [regexp -all -inline -line {^ (\S+)$} $unannotated_list] {
    set pin [get_pins $name]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || $net eq "NULL" || [llength [get_pins -of_objects $net]] == 1} {
      incr dangling
    }
  }
  if {[llength $listed] / 2 != $unannotated + $partial} {
    error "[expr {[llength $listed] / 2}] drivers listed for $unannotated unannotated and $partial partial"
  }
  incr unannotated -$dangling
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

puts [format "loaded %s %s: %d tiles, coupling factor %s, unannotated drivers %d and %d without loads, partially annotated %d, %d s" \
  $corner $mode [llength $tiles] $coupling_factor $unannotated $dangling $partial [elapsed]]
