source [file join [file dirname [info script]] spares.tcl]

# The scan inputs and chain outputs that a net reaches through buffers and inverters, each as
# {object inversions}: a scan flop's instance, or the name of an output port.
proc chain_successors {net flop_pattern output_bus inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "$output_bus*" [$bterm getName]]} {
      lappend found [list [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match $flop_pattern $master] && $pin eq "SI"} {
      lappend found [list $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} $master kind] && $pin eq "A"} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[chain_successors $out $flop_pattern $output_bus \
          [expr {$inversions + ($kind eq "INV")}]]
      }
    }
  }
  return $found
}

# Spare flops found on the chains, by prefix, against the plan of the level. Returns the faults.
proc check_chain_spares {flops planned} {
  set spares [lsearch -all -inline -glob $flops "${::spare_prefix}*"]
  puts "Scan check: [llength $spares] spare flops on the chains, $planned planned"
  expr {[llength $spares] != $planned}
}

# Follows each chain from its input port to its output port, and fails unless every scan flop
# lies on exactly one chain, every chain shifts its input out unchanged and the chains hold the
# planned spare flops. The plan is read from the level's settings unless the count is given.
proc check_scan_chains {flop_pattern input_bus output_bus chain_count {spare_flops ""}} {
  if {$spare_flops eq ""} {
    if {![info exists ::spare_clusters] || ![info exists ::spare_cluster_cells]} {
      error "scan: no spare cell plan, source the level's settings first"
    }
    set spare_flops [spare_flop_count $::spare_clusters $::spare_cluster_cells]
  }
  set block [ord::get_db_block]
  set seen [dict create]
  set faults 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "$input_bus\[$chain\]"] getNet]
    set flops 0
    set inversions 0
    while 1 {
      set next [chain_successors $net $flop_pattern $output_bus 0]
      if {[llength $next] != 1} {
        set end "[llength $next] successors"
        break
      }
      lassign [lindex $next 0] object steps
      incr inversions $steps
      if {[string match "$output_bus*" $object]} {
        set end $object
        break
      }
      if {[dict exists $seen [$object getName]]} {
        set end "a loop at [$object getName]"
        break
      }
      dict set seen [$object getName] $chain
      incr flops
      incr inversions
      set net [[$object findITerm QN] getNet]
    }
    if {$end ne "$output_bus\[$chain\]"} {
      puts "Scan check: chain $chain ends at $end"
      incr faults
    }
    if {$inversions % 2} {
      puts "Scan check: chain $chain inverts"
      incr faults
    }
    puts "Scan check: chain $chain has $flops flops and $inversions inversions, $input_bus\[$chain\] to $end"
  }
  set total 0
  foreach inst [$block getInsts] {
    if {[string match $flop_pattern [[$inst getMaster] getName]]} {
      incr total
    }
  }
  if {[dict size $seen] != $total} {
    puts "Scan check: [expr {$total - [dict size $seen]}] of $total scan flops are on no chain"
    incr faults
  }
  incr faults [check_chain_spares [dict keys $seen] $spare_flops]
  if {$faults} {
    error "scan: $faults chain faults"
  }
  puts "Check: $total scan flops on $chain_count chains, $spare_flops of them spare, each chain passing its input unchanged"
}
