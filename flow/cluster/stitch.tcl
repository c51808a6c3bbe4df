source flow/common/platform.tcl
source flow/common/load.tcl
source flow/common/scan.tcl
source flow/cluster/settings.tcl
set_thread_count $::env(THREADS)

load_checkpoint $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_swap_map]

# CLOCK DOMAINS
# Each scan flop joins the chain of the clock that the timer finds at its
# clock pin. A flop with no clock or with both would break a chain's clock.
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set clocks [lmap clock [get_property [sta::find_pin "[$inst getName]/CLK"] clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    error "scan flop [$inst getName] is clocked by {$clocks}, not by one clock"
  }
  dict lappend domain_flops [lindex $clocks 0] $inst
}
foreach clock [dict keys $domain_flops] {
  if {$clock ni [dict values $scan_chain_clocks]} {
    error "scan flops on $clock, which has no chain"
  }
}

# SCAN ENABLE
set enable_net [port_net $block scan_en]
dict for {clock flops} $domain_flops {
  foreach flop $flops {
    [$flop findITerm SE] connect $enable_net
  }
}

# STAGING REGISTERS
# The SRAM's read output is slow and has no drive to spare, so each staging
# register and its gate go right beside the pin that feeds them, in the
# channel that the SRAMs face, before the chains are ordered. The gate sits
# nearer the pin. At the first placement they lay up to 450 um away, on the
# far side of the gap.
source flow/cluster/staging.tcl
set macro_offset [expr {$macro_halo + 0.4}]
foreach entry [staging_cells $block] {
  lassign $entry flop gate pin
  set sram_box [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set outward [expr {$pin_x - [$sram_box xMin] < [$sram_box xMax] - $pin_x ? -1 : 1}]
  set gate_x [expr {$pin_x + $outward * int($macro_offset * $dbu)}]
  set flop_x [expr {$gate_x + $outward * int(1.0 * $dbu)}]
  if {$outward < 0} {
    set gate_x [expr {$gate_x - [[$gate getMaster] getWidth]}]
    set flop_x [expr {$flop_x - [[$flop getMaster] getWidth]}]
  }
  $gate setLocation $gate_x $pin_y
  $flop setLocation $flop_x $pin_y
}
puts "staging registers moved beside their SRAM pins"

# CHAINS
# Each chain starts at its scan input pin on the south edge and goes on to
# the nearest flop not yet taken, so that a link seldom leaves its clock
# leaf. Vertical strips around the pin gave chain 8 about 32 mm of links,
# because each strip held flops on both sides of the pin.
set bin [expr {int($scan_bin_width * $dbu)}]
dict for {chain clock} $scan_chain_clocks {
  set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set order [order_chain_nearest [dict get $domain_flops $clock] $pin_x $pin_y $bin]
  thread_chain $block $chain $order
  puts "scan chain $chain ($clock): [llength $order] flops"
}

write_db $::env(STAGE_OUT)/$::env(DESIGN).odb
