# PLACED TIMING BY GROUP

report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

set groups [list \
  equalizer [list -to [get_cells -regexp {lane\[.*}]] \
  counts [list -to [get_cells -regexp {glitch\[.*}]] \
  exchange [list -from [get_ports {xw_code_in[*]}]] \
  inputs [list -from [all_inputs -no_clocks]] \
  outputs [list -to [all_outputs]]]

foreach {group options} $groups {
  puts "\nGROUP $group"
  report_checks -path_delay max -digits 1 -fields {fanout cap slew} {*}$options
}

# THRESHOLD MIX

set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  puts [format "Threshold %s: %d cells, %.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
