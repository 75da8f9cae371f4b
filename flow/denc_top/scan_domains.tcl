# CLOCK OF EACH FLOP
# A clock pin is traced back through buffers, clock gates and the tree to its port.

proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# FLOPS BY DOMAIN
# A synchronizer's second stage is left out of its domain's list and kept as the follower of its
# first, so that the first stage drives the second alone and no chain ends on it. Returns the
# flops of each domain and the followers.

proc scan_flops_by_domain {} {
    set block [ord::get_db_block]
    set domains [dict create dac_clk {} apb_clk {}]
    set followers [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set port [clock_port [[$inst findITerm CLK] getNet]]
        if {![dict exists $domains $port]} {
            error "scan stitch: $name is clocked from '$port'"
        }
        if {[regexp {_sync\.second} $name]} continue
        dict lappend domains $port $inst
        if {[regexp {^(.*_sync)\.first(.*)$} $name -> head tail]} {
            set second [$block findInst "$head.second$tail"]
            if {$second eq "NULL" || [clock_port [[$second findITerm CLK] getNet]] ne $port} {
                error "scan stitch: no second stage in $port for $name"
            }
            dict set followers $name $second
        }
    }
    list $domains $followers
}

# CHAIN CHECK
# Each chain is followed from its input port to its own output port.

proc check_top_chains {chains} {
    set block [ord::get_db_block]
    set faults 0
    set on_chains 0
    set chain_flops {}
    foreach chain $chains {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set inversions 0
        while 1 {
            set next [chain_successors $net SDFH* scan_out 0]
            if {[llength $next] != 1} {
                set end "[llength $next] successors"
                break
            }
            lassign [lindex $next 0] object steps
            incr inversions $steps
            if {[string match scan_out* $object]} {
                set end $object
                break
            }
            incr length
            incr inversions
            lappend chain_flops [$object getName]
            set net [[$object findITerm QN] getNet]
        }
        if {$end ne "scan_out\[$chain\]" || $inversions % 2} {
            puts "Scan check: chain $chain ends at $end after $length flops and $inversions inversions"
            incr faults
        }
        incr on_chains $length
    }
    set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDFH*]]
    incr faults [check_chain_spares $chain_flops [spare_flop_count $::spare_clusters $::spare_cluster_cells]]
    if {$faults || $on_chains != $scan_flops} {
        error "scan stitch: $faults chain faults, $on_chains of $scan_flops scan flops on the chains"
    }
    puts "Check: $scan_flops scan flops on the top's chains, spare flops included, each passing its input unchanged"
}
