source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

# FILLER CELLS

filler_placement $filler_cells
global_connect
check_placement -verbose

# FULL ROWS
# Cells, taps and fillers must cover every row, or the deck finds bare wells.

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
