# Reads an SDC and fails if any of its names matched nothing.
proc read_checked_sdc {file} {
  with_output_to_variable messages { read_sdc $file }
  puts -nonewline $messages
  if {[regexp {WARNING STA-\d+} $messages]} {
    error "constraints: $file does not read cleanly (a name that matches nothing)"
  }
}

# Spare flops count among the registers, and their number must be the plan's.
proc check_constrained {{spare_flops 0}} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    error "constraints: unconstrained endpoints or unclocked registers"
  }
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${::spare_prefix}*" [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      incr found
    }
  }
  if {$found != $spare_flops} {
    error "constraints: $found spare flops, $spare_flops planned"
  }
  puts "Check: every endpoint is constrained and every register clocked, the $found spare flops among them"
}

# Macros must be placed, lie inside the core, sit on the manufacturing grid and overlap nothing.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
      puts "Check: macro $name is not placed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "Check: macro $name lies outside the core"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "Check: macro $name is off the manufacturing grid"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "Check: macros $name and $other overlap"
        incr faults
      }
    }
    lappend boxes $name $box
  }
  if {$faults} {
    error "placement: $faults macro faults"
  }
  puts "Check: [expr {[llength $boxes] / 2}] macros placed legally"
}

# Every supply pin of every instance must be on a supply net of its kind, and each grid whole.
# Before legal placement only the grid's own shapes are traced, since cells are off their rows.
proc check_supplies {nets {placement legal}} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        puts "Check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        incr faults
      }
    }
  }
  if {$faults} {
    error "power: $faults supply pins unconnected"
  }
  foreach net $nets {
    if {$placement eq "legal"} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  puts "Check: every supply pin is connected and the grids of $nets are whole"
}
