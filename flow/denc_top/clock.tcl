source [file join [file dirname [info script]] setup.tcl]

# CLOCK TREE

# Clock wires are priced on M5, which has a third of the resistance of the kit's clock estimate.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -max_skew 30 -max_slew 45
report_cts

# CONSTRAINTS AGAIN

# The port budgets count from the mean arrival of the tree just built.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# REPAIR

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose

save_stage
