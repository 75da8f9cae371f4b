# OPEN
# The final database on the flow's own extraction at one corner, timed as sign-off times func.

set corner $::env(CORNER)
set ::env(TILE_STAGE_CORNERS) [string tolower $corner]
source [file join [file dirname [info script]] open_corners.tcl]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The port budgets count from sign-off's reference register, so that the groups differ by the
# wires alone.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. denc_top signoff_references.tcl]
read_sdc_with_signoff_references $::env(TILE_SDC) $::env(SIGNOFF_TIMING) $::env(SIGNOFF_REFERENCE_SDC)

# GROUPS
# By endpoint, as flow/common/group_slack.py groups sign-off's record.

set groups [list \
  equalizer [get_pins -regexp {lane\[.*/D}] \
  offset [get_pins -regexp {offset_q.*/D}] \
  encoder [get_pins -regexp {encoder_.*/D}] \
  counts [get_pins -regexp {glitch\[.*/D}] \
  code [get_pins -regexp {code_q.*/D}] \
  registers [all_registers -data_pins] \
  code_out [get_ports {code_out[*]}] \
  exchange_out [get_ports {xe_code_out[*] xw_code_out[*]}]]

set report [open $::env(GROUP_REPORT) w]
foreach {group pins} $groups {
  set path [lindex [find_timing_paths -path_delay $::env(DELAY) -sort_by_slack -to $pins] 0]
  if {$path eq ""} {
    error "no path in group $group"
  }
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $report [format "%s %.1f %s" $group $slack $endpoint]
  puts [format "GROUP %-12s %8.1f ps  %s" $group $slack $endpoint]
}
close $report
