# TIMING BY CORNER

report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
foreach corner $stage_corners {
  puts "\nCORNER $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_check_types -max_transition -max_capacitance -max_fanout -violators

# WORST PATHS

report_checks -path_delay max -scenes [lindex $stage_corners 0] -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -scenes [lindex $stage_corners end] -digits 1 -fields {fanout cap slew}

# CLOCK PINS

set slowest 0.0
set slowest_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $slowest} {
    set slowest $slew
    set slowest_pin [get_full_name $pin]
  }
}
puts [format "Clock pins: slowest slew %.1f ps at %s" $slowest $slowest_pin]
