set ideal_clocks 1
source [file join [file dirname [info script]] open_corners.tcl]
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# CLOCK TREE
# The three clock gates are no sinks, so the tree balances their registers against the free ones.

estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts

# SCAN CHAINS BY LEAF

restitch_scan_chains_by_clock SDFH* scan_in scan_out $scan_chains $scan_rows

# CONSTRAINTS AGAIN

estimate_parasitics -placement
read_constraints_on_wires
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING REPAIR
# Hold is repaired once, on extracted wires after detailed routing.

repair_design
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies {VDD VSS}

estimate_parasitics -placement
source [file join [file dirname [info script]] timing.tcl]

write_db $results/$stage.odb
write_def $results/$stage.def
