source [file join [file dirname [info script]] .. denc_top setup.tcl]
source [file join [file dirname [info script]] .. denc_top settings.tcl]
source [file join [file dirname [info script]] hold_start.tcl]

# SETUP AND LIMITS ON EXTRACTED WIRES
# At SS and FF together, scan enable free. Each round repairs, routes the nets that changed and
# extracts again. Hold follows at FF alone.

hold_start_cells 1

# The read mux now drives some APB outputs from inside the die, and the SDC puts no slew limit on
# outputs. Sign-off reads 320 ps at SS, so the repair keeps them under this.
set output_max_slew 280           ;# ps at SS

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints_on_wires
unset_case_analysis [get_ports scan_en]
set_max_transition $output_max_slew [all_outputs]
flow_repair_on_routes $setup_margin
set_case_analysis 0 [get_ports scan_en]

# SLEW ON EXTRACTED WIRES
# One more pass on full extraction, as in the 1.2 flow, for the long new nets.

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints_on_wires
set_max_transition $output_max_slew [all_outputs]
global_route -start_incremental
repair_design
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
detailed_route -output_drc $results/$::env(STAGE).drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
check_wiring
hold_start_cells 0

save_stage

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints_on_wires
source [file join [file dirname [info script]] .. denc_top timing.tcl]
