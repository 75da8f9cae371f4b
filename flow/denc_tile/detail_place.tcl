source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] settings.tcl]

# PORT BUFFERS AND DESIGN REPAIR
# code_out gets no port buffer of its own. Each bit is driven by an inverter behind its code
# register, and at the top it meets the top's port buffer straight below the pin, so a second
# buffer in the tile only drew power.

estimate_parasitics -placement
set_dont_touch [get_nets code_out*]
buffer_ports
unset_dont_touch [get_nets code_out*]
repair_design

# DETAILED PLACEMENT

detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS

check_constrained [spare_flop_count $spare_clusters $spare_cluster_cells]
check_spare_cells $spare_clusters $spare_cluster_cells
check_macros
check_supplies {VDD VSS}

# TIMING

estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]

write_db $results/$stage.odb
write_def $results/$stage.def
