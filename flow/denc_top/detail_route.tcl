source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

# DETAILED ROUTE

detailed_route -output_drc $results/$::env(STAGE).drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
check_wiring

# SETUP REPAIR ON EXTRACTED WIRES
# Each round repairs setup and limits, routes the nets that changed and extracts again. Hold is
# repaired by the ECO stage, at FF alone.

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints_on_wires
unset_case_analysis [get_ports scan_en]
flow_repair_on_routes $setup_margin
set_case_analysis 0 [get_ports scan_en]

# The repair's own routing can leave a few markers at the SRAM pins, which one more pass of the
# router clears.
detailed_route -output_drc $results/$::env(STAGE).drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
check_wiring

# SLEW ON EXTRACTED WIRES
# The repair rounds price most nets quickly. They passed two long scan-in nets of chains 35 to
# 38, which sign-off then read at up to 395 ps of slew at SS against 320. Every net is checked
# once more on full extraction, and the buffers that this adds are routed incrementally.

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints_on_wires
global_route -start_incremental
repair_design
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
detailed_route -output_drc $results/$::env(STAGE).drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
check_wiring

# The database and DEF are written before extraction, which drops the router's patches.
save_stage

# TIMING ON EXTRACTED WIRES

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints_on_wires
source [file join [file dirname [info script]] timing.tcl]
