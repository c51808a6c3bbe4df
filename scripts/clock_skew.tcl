set skew_limit 100.0                               ;# ps, the specification's
set clock_name step_clk

if {[catch {
  source scripts/flat_design.tcl

  # ARRIVALS
  # The arrival of the rising edge at each register, midway between its early
  # and late value, which cancels the symmetric derates of the SDC. The SRAMs'
  # clock pins count, since their views model them as registers, and the
  # clock gates do not.
  set registers {}
  foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    set text [captured { report_arrival $pin }]
    if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock_name at [get_full_name $pin]: $text"
    }
    lappend registers [list [get_full_name $pin] $early $late]
  }
  if {[llength $registers] == 0} {
    error "no register clocked by $clock_name"
  }

  set listing [open $::env(FLAT_ARRIVALS) w]
  foreach entry $registers {
    puts $listing [join $entry " "]
  }
  close $listing

  # PARTITIONS
  set partitions {}
  foreach entry $registers {
    lassign $entry name early late
    set partition top
    foreach tile $tiles {
      set prefix "[get_full_name $tile]/"
      if {[string first $prefix $name] == 0} {
        set partition [get_full_name $tile]
        break
      }
    }
    dict lappend partitions $partition [list [expr {($early + $late) / 2}] $early $late]
  }
  if {[dict size $partitions] != [llength $tiles] + 1} {
    error "registers found in [dict size $partitions] partitions, expected [expr {[llength $tiles] + 1}]"
  }

  set all_times {}
  dict for {partition entries} $partitions {
    set times [lmap entry $entries { lindex $entry 0 }]
    lappend all_times {*}$times
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "CLOCK-SKEW %s %-18s registers %5d min %6.1f max %6.1f mean %6.1f spread %5.1f ps" \
      $corner $partition [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      $mean [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }

  # SKEW
  set earliest [tcl::mathfunc::min {*}$all_times]
  set latest [tcl::mathfunc::max {*}$all_times]
  set skew [expr {$latest - $earliest}]
  puts [format "CLOCK-SKEW %s %s skew %.1f ps over %d registers (earliest %.1f, latest %.1f, limit %.0f)" \
    $corner $clock_name $skew [llength $all_times] $earliest $latest $skew_limit]

  # VERDICT
  set faults {}
  if {$skew > $skew_limit} {
    lappend faults [format "skew %.1f ps is over %.0f ps" $skew $skew_limit]
  }
  if {!$extracted} {
    lappend faults "cluster wires not extracted"
  }
  if {$unannotated > 0 || $partial > 0} {
    lappend faults "$unannotated unannotated and $partial partially annotated drivers"
  }
  puts "runtime [elapsed] s"
  if {[llength $faults]} {
    puts "CLOCK-SKEW $corner FAIL [join $faults {, }]"
    exit 1
  }
  puts "CLOCK-SKEW $corner PASS"
} message]} {
  puts "CLOCK-SKEW FAIL $message"
  exit 1
}
exit 0
