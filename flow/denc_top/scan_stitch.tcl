source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
source [file join [file dirname [info script]] .. common scan_check.tcl]
source [file join [file dirname [info script]] scan_domains.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLOPS BY DOMAIN

lassign [scan_flops_by_domain] domains followers
puts "Scan stitch: [llength [dict get $domains dac_clk]] dac_clk and\
    [llength [dict get $domains apb_clk]] apb_clk flops, [dict size $followers] synchronizers"

# WALK OF A CHAIN
# The northern half of a chain's flops is walked west to east in columns and the southern half
# back, so that both ends lie near the scan ports on the west edge.

proc walk_chain {flops} {
    set entries [lsort -integer -decreasing -index 2 \
        [lmap flop $flops { list $flop {*}[flop_center $flop] }]]
    set half [expr {[llength $entries] / 2}]
    set order {}
    foreach part [list [lrange $entries 0 $half-1] [lrange $entries $half end]] direction {east west} {
        set part [lmap entry $part { lindex $entry 0 }]
        set columns [expr {max(1, [llength $part] / $::scan_column_flops)}]
        set walk [order_chain $part $columns]
        lappend order {*}[expr {$direction eq "east" ? $walk : [lreverse $walk]}]
    }
    return $order
}

proc with_followers {order} {
    set full {}
    foreach flop $order {
        lappend full $flop
        if {[dict exists $::followers [$flop getName]]} {
            lappend full [dict get $::followers [$flop getName]]
        }
    }
    return $full
}

# STITCH

proc stitch_chain {chain order} {
    set block [ord::get_db_block]
    set input_term [$block findBTerm "scan_in\[$chain\]"]
    set input_net [$input_term getNet]
    if {[llength [$input_net getITerms]]} {
        error "scan stitch: scan_in\[$chain\] already drives cells"
    }

    set previous $input_net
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

    # The RTL ties the chain output low through its port buffer, which now takes the last QN,
    # and inverts where the chain has an odd count of the inverting scan flops.
    set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$output_net getFirstOutput]
    if {$driver eq "NULL"} {
        error "scan stitch: scan_out\[$chain\] has no port buffer"
    }
    set port_buffer [$driver getInst]
    set tie_net [[$port_buffer findITerm A] getNet]
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $previous
    if {[llength $order] % 2} {
        $port_buffer swapMaster [[ord::get_db] findMaster $::scan_port_inverter]
    }
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }

    set pin_box [[lindex [$input_term getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {double([[$block getCoreArea] xMin]) / $dbu + 0.3}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $::scan_port_buffer -net "scan_in\[$chain\]" -location [list $x $y] \
        -buffer_name "scan_in_buffer_$chain" -net_name "scan_in_buffered_$chain"

    puts [format "Scan chain %d: %d flops, %s output port cell, %s to %s" $chain [llength $order] \
        [expr {[llength $order] % 2 ? "inverting" : "plain"}] [[lindex $order 0] getName] \
        [[lindex $order end] getName]]
}

# DAC_CLK CHAINS
# One band of the die for each chain, northmost first.

set flops [lsort -integer -decreasing -index 2 \
    [lmap flop [dict get $domains dac_clk] { list $flop {*}[flop_center $flop] }]]
set total [llength $flops]
set count [llength $dac_scan_chains]
foreach chain $dac_scan_chains {
    set index [lsearch $dac_scan_chains $chain]
    set band [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    stitch_chain $chain [with_followers [walk_chain [lmap entry $band { lindex $entry 0 }]]]
}

# APB_CLK CHAIN

stitch_chain $apb_scan_chain [with_followers [walk_chain [dict get $domains apb_clk]]]
global_connect

# CHECK

check_top_chains [list {*}$dac_scan_chains $apb_scan_chain]

# SCAN ENABLE AND CHAIN WIRES
# scan_en is held by case analysis, so its net is buffered only when asked to.

estimate_parasitics -placement
repair_design -case_ports
report_scan_enable_tree scan_en

# DETAILED PLACEMENT

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

save_stage
