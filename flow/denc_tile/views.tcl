source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]

set corner $::env(CORNER)

# LIBRARIES AND DESIGN
# One corner a session, or every view gets the slow corner's clock to output.

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach liberty $::env(LIB_FILES) {
  read_liberty $liberty
}
read_db $::env(PREVIOUS)
source $::env(PLATFORM_DIR)/setRC.tcl

# The FF library's missing XOR arcs warn (STA-1122) when the graph is built, which is done here
# so that they do not count against the constraints.
report_worst_slack -max

# CONSTRAINTS AND WIRES

set ::clock_tree_built 1
read_checked_sdc $::env(TILE_SDC)
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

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
