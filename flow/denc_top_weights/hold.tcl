source [file join [file dirname [info script]] .. denc_top setup.tcl]
source [file join [file dirname [info script]] .. denc_top settings.tcl]
source [file join [file dirname [info script]] hold_start.tcl]

# HOLD REPAIR AT FF
# As in the 1.2 ECO stage: FF alone, scan enable free, delay cells let in, missed ends only, the
# slew held for SS. Start cells are held.

hold_start_cells 1
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints_on_wires
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells $hold_cells]
set_max_transition $hold_repair_max_slew [current_design]
flow_repair_on_routes $setup_margin [expr {$hold_margin + $hold_extraction_margin}]
set_dont_use [get_lib_cells $hold_cells]
set_case_analysis 0 [get_ports scan_en]
detailed_route -output_drc $results/$::env(STAGE).drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
check_wiring
hold_start_cells 0

# FILL
# Fill goes back into the gaps that the edit and the sweep left.

filler_placement $filler_cells
global_connect
check_placement -verbose

set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    incr row_area [expr {wide([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cell_area [expr {wide([$master getWidth]) * [$master getHeight]}]
}
if {$cell_area != $row_area} {
    error [format "fill: cells cover %.4f of the rows" [expr {double($cell_area) / $row_area}]]
}
puts "Check: cells, taps and fillers cover every row"

save_stage
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints_on_wires
source [file join [file dirname [info script]] .. denc_top timing.tcl]
