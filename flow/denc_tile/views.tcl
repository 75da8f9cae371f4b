source [file join [file dirname [info script]] open_signoff.tcl]

# MODEL

write_timing_model -library_name denc_tile_$corner -cell_name denc_tile $::env(TILE_VIEW)

# CLOCK AT THIS CORNER

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set slowest 0.0
set latencies {}
foreach pin [all_registers -clock_pins] {
  set slowest [expr {max($slowest, [get_property $pin slew_max])}]
  lappend latencies [get_property $pin arrival_max_rise]
}
set latencies [lsort -real $latencies]
puts [format "Clock pins at %s: slowest slew %.1f ps, latency %.1f to %.1f ps" $corner $slowest \
  [lindex $latencies 0] [lindex $latencies end]]
