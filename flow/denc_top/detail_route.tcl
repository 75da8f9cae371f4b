source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

# DETAILED ROUTE

detailed_route -output_drc $results/$::env(STAGE).drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
check_wiring

# REPAIR ON EXTRACTED WIRES
# Each round repairs setup and hold, routes the nets that changed and extracts again.

# Setup repair on routed wires changes only the paths that fail, so the delay cells are let in
# for the whole repair.
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells $hold_cells]
flow_repair_on_routes $setup_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
set_case_analysis 0 [get_ports scan_en]

# The repair's own routing can leave a few markers at the SRAM pins, which one more pass of the
# router clears.
detailed_route -output_drc $results/$::env(STAGE).drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
check_wiring

# The database and DEF are written before extraction, which drops the router's patches.
save_stage

# TIMING ON EXTRACTED WIRES

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source [file join [file dirname [info script]] timing.tcl]
