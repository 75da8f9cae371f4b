source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FILLERS OUT

remove_fillers
global_route -start_incremental

# PORT BUFFERS
# Setup repair rebuilt the logic behind some data inputs and took their port buffers with it.
# Each signal port whose net meets anything but one buffer gets a buffer beside its pin again.

flow_keep_port_buffers
set changed {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
    set name [$bterm getName]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $name \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name "eco_input_[llength $changed]" -net_name "eco_input_net_[llength $changed]"
    lappend changed $net
    puts "ECO: port buffer on $name"
}

# PLACEMENT AND ROUTES
# Only the new cells move. The wires of each changed port net are taken up and routed again.

set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_input_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
    }
}
detailed_placement
foreach inst $placed {
    $inst setPlacementStatus PLACED
}
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $results/$::env(STAGE).drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
check_wiring

# HOLD REPAIR AT FF
# This stage runs at FF alone, as sign-off times hold, so that the SDC counts the port budgets
# from a register near the mean at FF, not from one near it at both SS and FF. The scan enable
# is free, so that shift paths are repaired too, and the delay cells are let in for this repair
# alone.

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints_on_wires
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells $hold_cells]
set_max_transition $hold_repair_max_slew [current_design]
flow_repair_on_routes $setup_margin [expr {$hold_margin + $hold_extraction_margin}]
set_dont_use [get_lib_cells $hold_cells]
set_case_analysis 0 [get_ports scan_en]

# The repair's own routing can leave a few markers at the SRAM pins, which one more pass of the
# router clears.
detailed_route -output_drc $results/$::env(STAGE).drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
check_wiring

# FILLERS BACK

filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints_on_wires
source [file join [file dirname [info script]] timing.tcl]
