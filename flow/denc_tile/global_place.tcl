source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] settings.tcl]

# GLOBAL PLACEMENT

source $::env(LAYOUT_HOOKS)
flow_price_power $power_weight $period_weight
flow_power_test $::env(POWER_TEST_VCD) $power_test_scope
global_placement -timing_driven -density $place_density

# SPARE CELLS

place_spare_clusters $spare_clusters $spare_cluster_cells
check_spare_cells $spare_clusters $spare_cluster_cells

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

# CHECKS

check_constrained [spare_flop_count $spare_clusters $spare_cluster_cells]
check_macros
check_supplies {VDD VSS} global

write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog -remove_cells [list $tap_cell] $results/$stage.v
