source [file join [file dirname [info script]] open.tcl]

# PORT BUFFERS AND DESIGN REPAIR

estimate_parasitics -placement
buffer_ports
repair_design

# DETAILED PLACEMENT

detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS

check_constrained
check_macros
check_supplies {VDD VSS}

# TIMING

estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]

write_db $results/$stage.odb
write_def $results/$stage.def
