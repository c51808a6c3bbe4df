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

# CHAINS
# Each chain snakes through vertical strips that start at its scan input
# pin on the south edge and move outwards.
set strip [expr {int($scan_strip_width * $dbu)}]
dict for {chain clock} $scan_chain_clocks {
  set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set order [order_chain [dict get $domain_flops $clock] $pin_x $strip]
  thread_chain $block $chain $order
  puts "scan chain $chain ($clock): [llength $order] flops"
}

write_db $::env(STAGE_OUT)/$::env(DESIGN).odb
