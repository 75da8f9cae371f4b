source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# CHAINS

stitch_scan_chains SDFH* scan_in scan_out $scan_chains $scan_columns $scan_port_buffer $scan_port_inverter
global_connect

# SCAN ENABLE AND CHAIN WIRES
# scan_en is held by case analysis, so its net is buffered only when asked to.

estimate_parasitics -placement
repair_design -case_ports
report_scan_enable_tree scan_en

# DETAILED PLACEMENT

detailed_placement
check_placement -verbose
check_supplies {VDD VSS}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $results/$stage.odb
write_def $results/$stage.def
