if {[catch {
  source scripts/flat_design.tcl

  # SLACK
  set figures {}
  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    dict set figures $check [list $worst $total]
    puts [format "FLAT-TIMING %s %s %s WNS %.1f ps TNS %.1f ps failing endpoints %d" \
      $corner $mode $check $worst $total $failing]
  }

  # WORST PATHS
  foreach side {max min} {
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
  }

  # VERDICT
  set faults {}
  dict for {check values} $figures {
    if {[lindex $values 0] < 0} {
      lappend faults "$check slack [format %.1f [lindex $values 0]] ps"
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
    puts "FLAT-TIMING $corner $mode FAIL [join $faults {, }]"
    exit 1
  }
  puts "FLAT-TIMING $corner $mode PASS"
} message]} {
  puts "FLAT-TIMING FAIL $message"
  exit 1
}
exit 0
