source [file join [file dirname [info script]] denc_tile setup.tcl]
source [file join [file dirname [info script]] denc_tile settings.tcl]
source [file join [file dirname [info script]] common spares.tcl]

set failures 0

proc judge {ok text} {
  global failures
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

proc near {value target tolerance} {
  expr {abs($value - $target) <= $tolerance}
}

# FLOW SETTINGS

judge [near $utilization 0.57 1e-6] "floorplan utilization setting is 57% ($utilization)"
judge [near $aspect_ratio 1.4 1e-6] "aspect ratio setting is 1.4 ($aspect_ratio)"
judge [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M6"}] \
  "signal routing is M2 to M6 ($min_routing_layer-$max_routing_layer)"
judge [expr {$top_band_layer eq "M6" && [near $top_band_share [expr {1.0 / 3}] 1e-6]}] \
  "a third of $top_band_layer is left to the top ($top_band_share)"

# DATABASE

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]

# UTILIZATION AND SHAPE
# Cells include port buffers and repair, so they may sit up to six points over the sizing.
# Spare cells count, and the bar is judged with them.

set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match "${spare_prefix}*" [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
  }
}
set placed_utilization [expr {$cell_area / $core_area}]
puts [format "utilization without spare cells %.2f%%, with %.1f um2 of them %.2f%%" \
  [expr {100 * ($cell_area - $spare_area) / $core_area}] $spare_area [expr {100 * $placed_utilization}]]
judge [expr {$placed_utilization >= 0.57 - 0.005 && $placed_utilization <= 0.63}] \
  [format "placed utilization %.1f%% with spare cells lies in 57%% to 63%%" [expr {100 * $placed_utilization}]]

set ties [expr {int(ceil(double([spare_cluster_inputs $spare_cluster_cells]) / $spare_pins_per_tie))}]
set planned_spares [expr {$spare_clusters * ([llength $spare_cluster_cells] + $ties + 1)}]
judge [expr {$spare_count == $planned_spares}] \
  "$spare_count spare cells by prefix $spare_prefix, $planned_spares planned in $spare_clusters clusters"

set shape [expr {double([$core dx]) / [$core dy]}]
judge [near $shape 1.4 0.05] [format "core is %.2f times wider than tall" $shape]

# M6 BANDS

set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $top_band_layer} {
    lappend bands [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
judge [expr {[llength $bands] == $top_band_count}] "[llength $bands] $top_band_layer bands ($top_band_count wanted)"

set blocked 0
set band_pitch [expr {double([$die dy]) / $top_band_count}]
set index 0
foreach band $bands {
  lassign $band bottom top left right
  set blocked [expr {$blocked + $top - $bottom}]
  judge [expr {$left <= [$die xMin] && $right >= [$die xMax]}] "band $index spans the die width"
  judge [expr {$bottom >= $index * $band_pitch && $top <= ($index + 1) * $band_pitch}] \
    "band $index lies in its share of the height"
  incr index
}
judge [near [expr {double($blocked) / [$die dy]}] [expr {1.0 / 3}] 0.01] \
  [format "bands block %.1f%% of the %s tracks" [expr {100.0 * $blocked / [$die dy]}] $top_band_layer]

# SUPPLY GRID

set crossings 0
set too_high 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        incr too_high
      }
      if {[$layer getName] ne $top_band_layer} continue
      foreach band $bands {
        lassign $band bottom top
        if {[$box yMin] < $top && [$box yMax] > $bottom} {
          incr crossings
        }
      }
    }
  }
}
judge [expr {$crossings == 0}] "no supply wire runs in a band ($crossings)"
judge [expr {$too_high == 0}] "no supply wire above $max_routing_layer ($too_high)"

foreach supply {VDD VSS} {
  set layers {}
  foreach bterm [[$block findNet $supply] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  judge [expr {$layers eq "M6"}] "$supply pins on M6 ($layers)"
}

# PINS

proc expected_edge {name} {
  global north_pins south_pins west_pins east_pins
  foreach {edge patterns} [list north $north_pins south $south_pins west $west_pins east $east_pins] {
    foreach pattern $patterns {
      if {[string match [string map {\[ \\[ \] \\]} $pattern] $name]} {
        return $edge
      }
    }
  }
  return none
}

set misplaced {}
set pin_x {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set wanted_layer $north_south_pin_layer
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set wanted_layer $north_south_pin_layer
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set wanted_layer $east_west_pin_layer
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set wanted_layer $east_west_pin_layer
  } else {
    set edge inside
    set wanted_layer none
  }
  if {$edge ne [expected_edge $name] || $layer ne $wanted_layer} {
    lappend misplaced "$name ($edge, $layer)"
  }
  dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
}
judge [expr {![llength $misplaced]}] "every pin on its edge and layer [lrange $misplaced 0 9]"

foreach bus {feed_window code_out} {
  set out_of_order {}
  set last -1
  for {set bit 0} {[dict exists $pin_x "$bus\[$bit\]"]} {incr bit} {
    set x [dict get $pin_x "$bus\[$bit\]"]
    if {$x <= $last} {
      lappend out_of_order "$bus\[$bit\]"
    }
    set last $x
  }
  judge [expr {$bit > 0 && ![llength $out_of_order]}] "$bit $bus pins west to east in order [lrange $out_of_order 0 9]"
}

# SCAN FLOPS

# The enable reaches the flops through the tree that repair built of buffers and inverter pairs.
set enable_tree [dict create [[[$block findBTerm scan_en] getNet] getName] 0]
set pending [dict keys $enable_tree]
while {[llength $pending]} {
  set pending [lassign $pending name]
  set inverted [dict get $enable_tree $name]
  foreach iterm [[$block findNet $name] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master kind]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {![$output isOutputSignal]} continue
      set next [[$output getNet] getName]
      dict set enable_tree $next [expr {$inverted ^ ($kind eq "INV")}]
      lappend pending $next
    }
  }
}

set scan_flops 0
set plain_flops {}
set loose_enables 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    set name [[[$inst findITerm SE] getNet] getName]
    if {![dict exists $enable_tree $name] || [dict get $enable_tree $name]} {
      incr loose_enables
    }
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
judge [expr {$scan_flops > 0}] "$scan_flops scan flops"
judge [expr {![llength $plain_flops]}] "no flop without scan ([llength $plain_flops]) [lrange $plain_flops 0 4]"
judge [expr {$loose_enables == 0}] "every scan flop enabled by scan_en ($loose_enables not)"

# VERDICT

if {$failures} {
  error "floorplan check: $failures failures"
}
puts "floorplan check: all passed"
