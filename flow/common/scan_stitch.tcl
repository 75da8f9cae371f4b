proc flop_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc order_chain {flops column_count} {
  set entries [lmap flop $flops { list $flop {*}[flop_center $flop] }]
  set entries [lsort -integer -index 1 $entries]
  set count [llength $entries]
  set order {}
  for {set column 0} {$column < $column_count} {incr column} {
    set first [expr {$column * $count / $column_count}]
    set last [expr {($column + 1) * $count / $column_count - 1}]
    set cells [lsort -integer -index 2 [lrange $entries $first $last]]
    if {$column % 2 == 0} {
      set cells [lreverse $cells]
    }
    lappend order {*}[lmap entry $cells { lindex $entry 0 }]
  }
  return $order
}

# Each chain takes one horizontal band of flops, chain 0 the top one, walked in columns of equal
# count, down one column and up the next. The scan flops have only QN, so each flop inverts the
# shifted bit: a chain of odd length gets an inverter as its output port cell, so that every
# chain shifts its input out unchanged.
proc stitch_scan_chains {flop_pattern input_bus output_bus chain_count column_count buffer_cell inverter_cell} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set inverter [$db findMaster $inverter_cell]

  # FLOPS BY BAND
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $flop_pattern [[$inst getMaster] getName]]} {
      lappend flops [list $inst {*}[flop_center $inst]]
    }
  }
  set flops [lsort -integer -decreasing -index 2 $flops]
  set total [llength $flops]
  if {$total < $chain_count} {
    error "scan stitch: $total scan flops for $chain_count chains"
  }

  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set order [order_chain [lmap entry [lrange $flops $first $last] { lindex $entry 0 }] $column_count]

    # CHAIN INPUT
    set input_term [$block findBTerm "$input_bus\[$chain\]"]
    set input_net [$input_term getNet]
    if {[llength [$input_net getITerms]]} {
      error "scan stitch: $input_bus\[$chain\] already drives cells"
    }
    set previous $input_net

    # FLOPS
    foreach flop $order {
      set scan_in [$flop findITerm SI]
      $scan_in disconnect
      $scan_in connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_out"]
        [$flop findITerm QN] connect $previous
      }
    }

    # CHAIN OUTPUT
    # The RTL ties the output low through a port buffer, which now takes the last QN.
    set output_net [[$block findBTerm "$output_bus\[$chain\]"] getNet]
    set driver [$output_net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan stitch: $output_bus\[$chain\] has no port buffer"
    }
    set port_buffer [$driver getInst]
    set tie_net [[$port_buffer findITerm A] getNet]
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $previous
    if {[llength $order] % 2} {
      $port_buffer swapMaster $inverter
    }
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }

    # The chain's input gets its port buffer near the pin.
    set pin_box [[lindex [$input_term getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {double([[$block getCoreArea] yMax]) / [$block getDbUnitsPerMicron] - 0.3}]
    insert_buffer -buffer_cell $buffer_cell -net "$input_bus\[$chain\]" -location [list $x $y] \
      -buffer_name "scan_in_buffer_$chain" -net_name "scan_in_buffered_$chain"

    lappend lengths [llength $order]
    puts [format "Scan chain %d: %d flops, %s output port cell, %s to %s" $chain [llength $order] \
      [expr {[llength $order] % 2 ? "inverting" : "plain"}] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  puts "Scan chains: [tcl::mathop::+ {*}$lengths] flops in $chain_count chains of $lengths"
  return $lengths
}

# Walks the buffer tree of the scan enable down to the SE pins.
proc report_scan_enable_tree {enable_port} {
  set block [ord::get_db_block]
  set buffers 0
  set widest 0
  set sinks 0
  set nets [list [[$block findBTerm $enable_port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] in {SE}} {
        incr sinks
      } elseif {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
        incr buffers
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts "Scan enable: $sinks SE pins under $buffers buffers and inverters, largest fanout $widest"
}

# Once the clock tree is built, the chains are stitched again leaf by leaf, so that most shift
# hops join two flops of one leaf net and need no hold cells. The leaves are walked in rows,
# west to east and back, and each leaf's flops nearest first. The sequence is cut into chains of
# the lengths that the first stitch gave, so the port cells keep their polarity.
proc restitch_scan_chains_by_clock {flop_pattern input_bus output_bus chain_count row_count} {
  set block [ord::get_db_block]

  # FLOPS BY CLOCK NET
  set groups [dict create]
  set total 0
  foreach inst [$block getInsts] {
    if {![string match $flop_pattern [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      error "scan restitch: [$inst getName] has no clock"
    }
    dict lappend groups [$clock getName] [list $inst {*}[flop_center $inst]]
    incr total
  }

  # LEAVES IN ROWS
  set leaves {}
  dict for {clock flops} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 1 }]] / [llength $flops]}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 2 }]] / [llength $flops]}]
    lappend leaves [list $clock $x $y [llength $flops]]
  }
  set leaves [lsort -integer -decreasing -index 2 $leaves]
  set order {}
  set row {}
  set row_flops 0
  set done_flops 0
  set row_index 0
  foreach leaf $leaves {
    lappend row $leaf
    incr row_flops [lindex $leaf 3]
    if {$done_flops + $row_flops >= ($row_index + 1) * $total / $row_count || $leaf eq [lindex $leaves end]} {
      set row [lsort -integer -index 1 $row]
      if {$row_index % 2} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      incr done_flops $row_flops
      incr row_index
      set row {}
      set row_flops 0
    }
  }

  # FLOPS IN EACH LEAF, NEAREST FIRST
  set sequence {}
  set x [[$block getCoreArea] xMin]
  set y [[$block getCoreArea] yMax]
  foreach leaf $order {
    set left [dict get $groups [lindex $leaf 0]]
    while {[llength $left]} {
      set best 0
      set best_distance {}
      set index 0
      foreach flop $left {
        set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $left $best] inst x y
      lappend sequence $inst
      set left [lreplace $left $best $best]
    }
  }

  # CHAINS
  set hops 0
  set crossings 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set loads [[[$block findBTerm "$input_bus\[$chain\]"] getNet] getITerms]
    set input_buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$input_buffer getMaster] getName]]} {
      error "scan restitch: scan_in\[$chain\] has no port buffer"
    }
    set previous [[$input_buffer findITerm Y] getNet]
    set output_net [[$block findBTerm "$output_bus\[$chain\]"] getNet]
    set port_cell [[$output_net getFirstOutput] getInst]
    set inverting [string match INV* [[$port_cell getMaster] getName]]
    if {$inverting != (($last - $first + 1) % 2)} {
      error "scan restitch: chain $chain of [expr {$last - $first + 1}] flops has the wrong port cell"
    }
    set previous_clock ""
    foreach flop [lrange $sequence $first $last] {
      set scan_in [$flop findITerm SI]
      $scan_in disconnect
      $scan_in connect $previous
      set clock [[$flop findITerm CLK] getNet]
      if {$previous_clock ne ""} {
        incr hops
        if {$clock ne $previous_clock} {
          incr crossings
        }
      }
      set previous_clock $clock
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_out"]
        [$flop findITerm QN] connect $previous
      }
    }
    [$port_cell findITerm A] disconnect
    [$port_cell findITerm A] connect $previous
  }
  puts "Scan restitch: $total flops on [dict size $groups] clock nets, $crossings of $hops hops change clock net"
}

# The same after the clock tree for a set of chains that share a clock domain, where a
# synchronizer's second stage must stay right behind its first. Each chain keeps its flop count
# within one, and its output port cell is swapped to keep the shifted bit's polarity.
proc restitch_chain_set_by_clock {chains flops followers row_count buffer_cell inverter_cell} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # CURRENT LENGTHS
  set lengths {}
  foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
      set next [chain_successors $net SDFH* scan_out 0]
      if {[llength $next] != 1} {
        error "scan restitch: chain $chain forks or ends after $length flops"
      }
      set object [lindex $next 0 0]
      if {[string match scan_out* $object]} break
      incr length
      set net [[$object findITerm QN] getNet]
    }
    lappend lengths $length
  }

  # UNITS BY CLOCK NET
  set groups [dict create]
  set total 0
  foreach flop $flops {
    set unit [list $flop]
    if {[dict exists $followers [$flop getName]]} {
      lappend unit [dict get $followers [$flop getName]]
    }
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $unit {*}[flop_center $flop]]
    incr total [llength $unit]
  }
  if {$total != [tcl::mathop::+ {*}$lengths]} {
    error "scan restitch: $total flops for chains of [tcl::mathop::+ {*}$lengths]"
  }

  # LEAVES IN ROWS
  set leaves {}
  dict for {clock units} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap unit $units { lindex $unit 1 }]] / [llength $units]}]
    set y [expr {[tcl::mathop::+ {*}[lmap unit $units { lindex $unit 2 }]] / [llength $units]}]
    lappend leaves [list $clock $x $y [llength $units]]
  }
  set leaves [lsort -integer -decreasing -index 2 $leaves]
  set unit_count [tcl::mathop::+ {*}[lmap leaf $leaves { lindex $leaf 3 }]]
  set order {}
  set row {}
  set done 0
  set row_index 0
  foreach leaf $leaves {
    lappend row $leaf
    incr done [lindex $leaf 3]
    if {$done >= ($row_index + 1) * $unit_count / $row_count || $leaf eq [lindex $leaves end]} {
      set row [lsort -integer -index 1 $row]
      lappend order {*}[expr {$row_index % 2 ? [lreverse $row] : $row}]
      incr row_index
      set row {}
    }
  }

  # UNITS IN EACH LEAF, NEAREST FIRST
  set sequence {}
  set x [[$block getCoreArea] xMin]
  set y [[$block getCoreArea] yMax]
  foreach leaf $order {
    set left [dict get $groups [lindex $leaf 0]]
    while {[llength $left]} {
      set best 0
      set best_distance {}
      set index 0
      foreach unit $left {
        set distance [expr {abs([lindex $unit 1] - $x) + abs([lindex $unit 2] - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $left $best] unit x y
      lappend sequence $unit
      set left [lreplace $left $best $best]
    }
  }

  # CHAINS
  # A chain is closed once the flops so far reach the lengths so far, so a second stage never
  # starts a chain and every length stays within one of the old.
  set members_of {}
  set members {}
  set placed 0
  set target 0
  set index 0
  foreach unit $sequence {
    lappend members {*}$unit
    incr placed [llength $unit]
    if {$index < [llength $chains] - 1 && $placed >= $target + [lindex $lengths $index]} {
      lappend members_of $members
      set members {}
      incr target [lindex $lengths $index]
      incr index
    }
  }
  lappend members_of $members
  if {[llength $members_of] != [llength $chains]} {
    error "scan restitch: [llength $members_of] chains cut for [llength $chains]"
  }

  set crossings 0
  foreach chain $chains length $lengths members $members_of {
    set loads [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms]
    set previous [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    set previous_clock ""
    foreach flop $members {
      set scan_in [$flop findITerm SI]
      $scan_in disconnect
      $scan_in connect $previous
      set clock [[$flop findITerm CLK] getNet]
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        incr crossings
      }
      set previous_clock $clock
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_out"]
        [$flop findITerm QN] connect $previous
      }
    }
    set port_cell [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
    [$port_cell findITerm A] disconnect
    [$port_cell findITerm A] connect $previous
    set wanted [expr {[llength $members] % 2 ? $inverter_cell : $buffer_cell}]
    if {[[$port_cell getMaster] getName] ne $wanted} {
      $port_cell swapMaster [$db findMaster $wanted]
    }
    puts "Scan restitch: chain $chain of [llength $members] flops (was $length)"
  }
  puts "Scan restitch: $total flops on [dict size $groups] clock nets, $crossings hops change clock net"
}
