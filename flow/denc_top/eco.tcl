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

# FILLERS BACK

filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source [file join [file dirname [info script]] timing.tcl]
