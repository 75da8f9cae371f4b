# OPEN
# The final database on the flow's own extraction at SS, timed as sign-off times func.

set ::env(TILE_STAGE_CORNERS) ss
source [file join [file dirname [info script]] open_corners.tcl]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints_on_wires
set_case_analysis 0 [get_ports scan_en]

# GROUPS
# By endpoint, as flow/common/group_slack.py groups sign-off's record, which holds the slack
# of register and gate endpoints and not of output ports.

set groups [list \
  equalizer [list -to [get_pins -regexp {lane\[.*/D}]] \
  offset [list -to [get_pins -regexp {offset_q.*/D}]] \
  encoder [list -to [get_pins -regexp {encoder_.*/D}]] \
  counts [list -to [get_pins -regexp {glitch\[.*/D}]] \
  code [list -to [get_pins -regexp {code_q.*/D}]] \
  registers [list -to [all_registers -data_pins]]]

set report [open $::env(GROUP_REPORT) w]
foreach {group options} $groups {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack {*}$options] 0]
  if {$path eq ""} {
    error "no path in group $group"
  }
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $report [format "%s %.1f %s" $group $slack $endpoint]
  puts [format "GROUP %-10s %8.1f ps  %s" $group $slack $endpoint]
}
close $report
