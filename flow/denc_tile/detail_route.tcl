source [file join [file dirname [info script]] open_corners.tcl]

# DETAILED ROUTE

detailed_route -output_drc $results/$stage.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
check_wiring

write_db $results/$stage.odb
write_def $results/$stage.def

# TIMING ON EXTRACTED WIRES

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source [file join [file dirname [info script]] timing.tcl]
