source [file join [file dirname [info script]] open_corners.tcl]

# FILLER CELLS
# Every gap of every row gets a filler, and the taps stay where they are.

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies {VDD VSS}

# FULL ROWS

set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {wide([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr cell_area [expr {wide([$master getWidth]) * [$master getHeight]}]
}
if {$cell_area != $row_area} {
  error [format "fill: cells cover %.4f of the rows" [expr {double($cell_area) / $row_area}]]
}
puts "Check: cells, taps and fillers cover every row"

write_db $results/$stage.odb
write_def $results/$stage.def
