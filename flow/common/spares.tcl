# SPARE CELLS
# Every spare cell's name begins with the prefix below, and the project's checks find them by it.
# A cluster holds a clock gate, spare flops behind it, logic gates with their inputs tied low,
# and a tie-high cell. The gate takes the clock of the nearest clock gate of the design and
# becomes a leaf of the tree, so a spare flop taken into use needs no new clock buffer. Its
# enable is tied high: a flop that loads its tied input on every edge is a constant to the
# equivalence check, where one that holds its state is an undecided register. The flops join the
# scan chains like every other flop. Logic and tie cells are dont_touch. Flops and gates are
# not, since the tree builder and the chain stitch connect them.

set spare_prefix spare_
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_pins_per_tie 12                ;# free inputs on one tie-low cell

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name in the libraries"
  }
  return $master
}

proc spare_cell_area {name} {
  set master [spare_master $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Inputs that a tie-low cell holds: a flop's data and scan input, and every input of a logic
# cell. The clock gate's pins and the flops' clock and scan enable are connected.
proc spare_tied_pins {name} {
  if {[string match ICG* $name]} {
    return {}
  }
  if {[string match SDFH* $name]} {
    return {D SI}
  }
  set pins {}
  foreach mterm [[spare_master $name] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc spare_cluster_inputs {cells} {
  set count 0
  foreach name $cells {
    incr count [llength [spare_tied_pins $name]]
  }
  return $count
}

# Area of the planned spare cells, tie cells included, in um2.
proc spare_plan_area {clusters cells} {
  set area 0.0
  foreach name $cells {
    set area [expr {$area + [spare_cell_area $name]}]
  }
  set ties [expr {int(ceil(double([spare_cluster_inputs $cells]) / $::spare_pins_per_tie))}]
  set area [expr {$area + $ties * [spare_cell_area $::spare_tie_low] + [spare_cell_area $::spare_tie_high]}]
  expr {$clusters * $area}
}

proc spare_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Logic cells of the level: standard cells other than taps, fill, port buffers and spares.
proc spare_logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} continue
    set name [$inst getName]
    if {[string match "${::spare_prefix}*" $name] || [regexp {^(input|output)\d+$} $name]} continue
    lappend cells $inst
  }
  return $cells
}

# Cluster centers by k-means over the logic cells, started from the cell nearest the middle and
# then the cell farthest from every center chosen so far, so that the result does not depend on
# a random seed.
proc spare_cluster_centers {cells count} {
  set points [lmap inst $cells { spare_center $inst }]
  if {[llength $points] < $count} {
    error "spare cells: [llength $points] logic cells for $count clusters"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set middle_x [expr {$sum_x / [llength $points]}]
  set middle_y [expr {$sum_y / [llength $points]}]

  set nearest {}
  set best Inf
  foreach point $points {
    lassign $point x y
    set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $point
    }
  }
  set centers [list $nearest]
  set gaps [lmap point $points { expr {Inf} }]
  while {[llength $centers] < $count} {
    lassign [lindex $centers end] center_x center_y
    set farthest 0
    set index 0
    set new_gaps {}
    foreach point $points gap $gaps {
      lassign $point x y
      set gap [expr {min($gap, hypot($x - $center_x, $y - $center_y))}]
      lappend new_gaps $gap
      if {$gap > [lindex $new_gaps $farthest]} {
        set farthest $index
      }
      incr index
    }
    set gaps $new_gaps
    lappend centers [lindex $points $farthest]
  }

  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y
      set best Inf
      set index 0
      set owner 0
      foreach center $centers {
        lassign $center center_x center_y
        set distance [expr {($x - $center_x) ** 2 + ($y - $center_y) ** 2}]
        if {$distance < $best} {
          set best $distance
          set owner $index
        }
        incr index
      }
      lassign [lindex $sums $owner] total_x total_y members
      lset sums $owner [list [expr {$total_x + $x}] [expr {$total_y + $y}] [expr {$members + 1}]]
    }
    set moved 0
    set new_centers {}
    foreach center $centers sum $sums {
      lassign $sum total_x total_y members
      if {$members == 0} {
        lappend new_centers $center
        continue
      }
      set next [list [expr {round($total_x / $members)}] [expr {round($total_y / $members)}]]
      if {$next ne $center} {
        set moved 1
      }
      lappend new_centers $next
    }
    set centers $new_centers
    if {!$moved} break
  }

  # A mean can fall on a macro, so each center moves to the logic cell nearest it.
  set snapped {}
  foreach center $centers {
    lassign $center center_x center_y
    set best Inf
    foreach point $points {
      lassign $point x y
      set distance [expr {($x - $center_x) ** 2 + ($y - $center_y) ** 2}]
      if {$distance < $best} {
        set best $distance
        set nearest $point
      }
    }
    lappend snapped $nearest
  }
  return $snapped
}

proc spare_nearest_net {cells center pin} {
  lassign $center x y
  set best Inf
  set found NULL
  foreach inst $cells {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lassign [spare_center $inst] cell_x cell_y
    set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set found [$iterm getNet]
    }
  }
  if {$found eq "NULL"} {
    error "spare cells: no cell with a connected $pin pin near the cluster at $center"
  }
  return $found
}

proc spare_add_cell {block master_name name center} {
  set inst [odb::dbInst_create $block [spare_master $master_name] $name]
  if {$inst eq "NULL"} {
    error "spare cells: $name could not be created"
  }
  lassign $center x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Places the clusters at the centers of the level's logic, after global placement. Detailed
# placement then legalizes them beside the logic that they serve. Each cluster's gate takes the
# clock of the nearest design gate, or of the nearest gate on the clock net named.
proc place_spare_clusters {clusters cells {clock_net ""}} {
  set block [ord::get_db_block]
  set logic [spare_logic_cells]
  set gates {}
  set flops {}
  foreach inst $logic {
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      set net [[$inst findITerm CLK] getNet]
      if {$clock_net eq "" || ($net ne "NULL" && [$net getName] eq $clock_net)} {
        lappend gates $inst
      }
    } elseif {[string match SDFH* $name]} {
      lappend flops $inst
    }
  }
  if {![llength $gates] || ![llength $flops]} {
    error "spare cells: the level has [llength $gates] clock gates $clock_net and [llength $flops] scan flops"
  }

  set index 0
  foreach center [spare_cluster_centers $logic $clusters] {
    set cluster [format "%sc%02d" $::spare_prefix $index]
    set clock [spare_nearest_net $gates $center CLK]
    set scan_enable [spare_nearest_net $flops $center SE]

    # TIE CELLS
    set ties {}
    set free_pins {}
    set gated_clock [odb::dbNet_create $block ${cluster}_clk]
    set tie_high [spare_add_cell $block $::spare_tie_high ${cluster}_tie_high $center]
    set held [list $tie_high]
    set high_net [odb::dbNet_create $block ${cluster}_high]
    [$tie_high findITerm H] connect $high_net

    # CELLS
    set number 0
    set gate NULL
    foreach name $cells {
      set inst [spare_add_cell $block $name [format "%s_%02d" $cluster $number] $center]
      incr number
      if {[string match ICG* $name]} {
        if {$gate ne "NULL"} {
          error "spare cells: a cluster holds one clock gate"
        }
        set gate $inst
        [$inst findITerm CLK] connect $clock
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm GCLK] connect $gated_clock
        [$inst findITerm ENA] connect $high_net
      } elseif {[string match SDFH* $name]} {
        [$inst findITerm CLK] connect $gated_clock
        [$inst findITerm SE] connect $scan_enable
      } else {
        lappend held $inst
      }
      foreach pin [spare_tied_pins $name] {
        lappend free_pins [$inst findITerm $pin]
      }
    }
    if {$gate eq "NULL"} {
      error "spare cells: a cluster needs a clock gate for its flops"
    }

    # TIE LOW
    for {set first 0} {$first < [llength $free_pins]} {incr first $::spare_pins_per_tie} {
      set tie [spare_add_cell $block $::spare_tie_low [format "%s_tie_low%d" $cluster [llength $ties]] $center]
      lappend held $tie
      set net [odb::dbNet_create $block [format "%s_low%d" $cluster [llength $ties]]]
      [$tie findITerm L] connect $net
      foreach iterm [lrange $free_pins $first [expr {$first + $::spare_pins_per_tie - 1}]] {
        $iterm connect $net
      }
      lappend ties $tie
    }

    # The layout database refuses new connections to a dont_touch cell, so the cells are held
    # once connected.
    foreach inst $held {
      $inst setDoNotTouch 1
    }

    puts [format "Spare cells: %s at (%.1f, %.1f) um, %d cells, clock %s, scan enable %s" $cluster \
      [ord::dbu_to_microns [lindex $center 0]] [ord::dbu_to_microns [lindex $center 1]] \
      [expr {[llength $cells] + [llength $ties] + 1}] [$clock getName] [$scan_enable getName]]
    incr index
  }
  global_connect
}

proc spare_flop_count {clusters cells} {
  expr {$clusters * [llength [lsearch -all -glob $cells SDFH*]]}
}

# Spare cells of the database, checked against the plan.
proc check_spare_cells {clusters cells} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${::spare_prefix}*" [$inst getName]]} {
      incr count
    }
  }
  set ties [expr {int(ceil(double([spare_cluster_inputs $cells]) / $::spare_pins_per_tie))}]
  set planned [expr {$clusters * ([llength $cells] + $ties + 1)}]
  if {$count != $planned} {
    error "spare cells: $count in the database, $planned planned"
  }
  puts "Check: $count spare cells in $clusters clusters, as planned"
}
