read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
foreach liberty $::env(TILE_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(TILE_DB)

# From the clock tree on, the view carries the tile's own insertion delay.
set stage [lindex [split [file tail $::env(TILE_DB)] _] 0]
set built [expr {$stage >= 4}]
if {$built} {
    set ::clock_tree_built 1
}
read_sdc $::env(TILE_MODEL_SDC)
if {$built} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# TIMING VIEW

# Wires are extracted once the tile is routed and estimated once it is placed. Before that the
# view holds cell delays only.
set placed 1
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
        set placed 0
        break
    }
}
if {$stage >= 5} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} elseif {$placed} {
    estimate_parasitics -placement
}
puts "tile view at $::env(CORNER) from [file tail $::env(TILE_DB)], placed $placed, clock tree $built"
report_worst_slack -max
write_timing_model -library_name denc_tile_$::env(CORNER) -cell_name denc_tile $::env(TILE_VIEW)
