source [file join [file dirname [info script]] open_corners.tcl]

# HOLD REPAIR AT FF
# Hold is repaired once, here, on extracted wires at FF alone. The scan enable is free, so that
# shift paths are repaired too, and the delay cells are let in for this repair alone.

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints_on_wires
report_worst_slack -min -digits 1
unset_dont_use [get_lib_cells $hold_cells]
set_max_transition $hold_repair_max_slew [current_design]
flow_repair_on_routes $setup_margin [expr {$hold_margin + $hold_extraction_margin}]
set_dont_use [get_lib_cells $hold_cells]

# The repair's own routing can leave a few markers, which one more pass of the router clears.
detailed_route -output_drc $results/$stage.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
check_wiring
check_placement -verbose
global_connect
check_supplies {VDD VSS}

write_db $results/$stage.odb
write_def $results/$stage.def

# TIMING ON EXTRACTED WIRES

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints_on_wires
source [file join [file dirname [info script]] timing.tcl]
