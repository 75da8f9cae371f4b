source [file join [file dirname [info script]] open_corners.tcl]

# GLOBAL ROUTE
# M2 is eased most, since the cells' pins crowd it.

foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/$stage.congestion.rpt -verbose

estimate_parasitics -global_routing
read_constraints_on_wires
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON GLOBAL ROUTES

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $results/$stage.congestion_repaired.rpt

# CHECKS

check_supplies {VDD VSS}
estimate_parasitics -global_routing
source [file join [file dirname [info script]] timing.tcl]

write_db $results/$stage.odb
write_def $results/$stage.def
write_guides $results/$stage.guide
