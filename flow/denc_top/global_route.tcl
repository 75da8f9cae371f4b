source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
unset_case_analysis [get_ports scan_en]

# GLOBAL ROUTE
# M2 is eased most, since the cells' pins crowd it.

foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/$::env(STAGE).congestion.rpt -verbose

estimate_parasitics -global_routing
read_constraints_on_wires
unset_case_analysis [get_ports scan_en]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON GLOBAL ROUTES
# Hold is left to the repair on extracted wires after detailed routing. The global routes put
# the clock leaves up to 100 ps further apart than extraction does, and hold repair here added
# over 5,000 buffers that the extracted tree did not need.

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $results/$::env(STAGE).congestion_repaired.rpt

estimate_parasitics -global_routing
read_constraints_on_wires
source [file join [file dirname [info script]] timing.tcl]

save_stage
write_guides $results/$::env(STAGE).guide
