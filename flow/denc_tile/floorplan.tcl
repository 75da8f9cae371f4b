source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] settings.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech_db [ord::get_db]

# FROZEN OUTLINE
# Die, core, rows and sites of the 1.25 GHz grade are fixed at its RTL freeze, as its first full
# pass derived them: the cells after the scan swap and the spare clusters at 57% and 1.4:1, in
# whole sites and rows. The cells are counted again, each plain flop at the area of its scan
# twin, and the floorplan stops when they would need more than a point over the planned
# utilization, rather than grow.

set sites 1750
set rows 250
set site_width 0.054
set row_height 0.27
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_space}]
set die_height [expr {$core_height + 2 * $core_space}]

set synthesized_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set synthesized_area [expr {$synthesized_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$tech_db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

set cell_area [expr {$synthesized_area + $scan_growth}]
set spare_area [spare_plan_area $spare_clusters $spare_cluster_cells]
set core_area [expr {$core_width * $core_height}]
set cell_utilization [expr {$cell_area / $core_area}]
set spare_utilization [expr {($cell_area + $spare_area) / $core_area}]

puts [format "Floorplan: cells %.1f um2 as synthesized, %.1f um2 after the scan swap" \
  $synthesized_area $cell_area]
puts [format "Floorplan: core %.3f x %.3f um (%d rows of %d sites), %.1f um2, aspect %.2f" \
  $core_width $core_height $rows $sites $core_area [expr {$core_width / $core_height}]]
puts [format "Floorplan: die %.3f x %.3f um" $die_width $die_height]
puts [format "Floorplan: utilization %.2f%% without spare cells, %.2f%% with %d clusters of %.1f um2 (planned %.0f%%)" \
  [expr {100 * $cell_utilization}] [expr {100 * $spare_utilization}] $spare_clusters \
  [expr {$spare_area / $spare_clusters}] [expr {100 * $utilization}]]
if {$spare_utilization > $utilization + 0.01} {
  error [format "the cells need %.2f%% of the frozen core, over a point above the planned %.0f%%" \
    [expr {100 * $spare_utilization}] [expr {100 * $utilization}]]
}

# ROWS AND TRACKS

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space [expr {$core_space + $core_width}] [expr {$core_space + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# TAPS

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# PINS
# The window enters west to east by sample position and the codes leave west to east in phase
# order, each spread over its edge to follow the lane columns. The clock sits in the middle of
# the north edge, between the two middle window pins.

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

proc spread_pins {bus layer y} {
  global die_width
  set count [llength [get_ports "$bus\[*\]"]]
  set span [expr {$die_width - 4.0}]
  for {set bit 0} {$bit < $count} {incr bit} {
    set x [expr {2.0 + ($bit + 0.5) * $span / $count}]
    place_pin -pin_name "$bus\[$bit\]" -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}

place_pin -pin_name dac_clk -layer $north_south_pin_layer \
  -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
spread_pins feed_window $north_south_pin_layer $die_height
spread_pins code_out $north_south_pin_layer 0

set free_north_pins [lsearch -all -inline -not -regexp [port_names $north_pins] {^(feed_window|dac_clk)}]
set_io_pin_constraint -region top:* -pin_names $free_north_pins
set_io_pin_constraint -region left:* -pin_names [port_names $west_pins]
set_io_pin_constraint -region right:* -pin_names [port_names $east_pins]

place_pins -hor_layers $east_west_pin_layer -ver_layers $north_south_pin_layer \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# M6 BANDS FOR THE TOP
# Each band is the middle third of its share of the die height, which leaves room below and
# above it for the VDD and VSS straps of the grid.

set band_layer [[$tech_db getTech] findLayer $top_band_layer]
set band_pitch [expr {$die_height / $top_band_count}]
for {set band 0} {$band < $top_band_count} {incr band} {
  set bottom [expr {($band + 0.5 - $top_band_share / 2) * $band_pitch}]
  set top [expr {$bottom + $top_band_share * $band_pitch}]
  odb::dbObstruction_create $block $band_layer 0 [expr {round($bottom * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($top * $dbu)}]
  puts [format "Floorplan: %s band %d from %.3f to %.3f um" $top_band_layer $band $bottom $top]
}

write_db $results/$stage.odb
write_def $results/$stage.def
