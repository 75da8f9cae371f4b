source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
source [file join [file dirname [info script]] .. common scan_check.tcl]
source [file join [file dirname [info script]] scan_domains.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# SRAM CLOCK PINS OFF
# The tree builder would put the SRAMs on a macro branch near the root, clocked long before
# the feeder's read registers. Their clock pins leave the gated clock net here and join the
# feeder's own branch after the tree is built.

set sram_nets [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    dict set sram_nets $inst [[$inst findITerm rclk] getNet]
    foreach pin {rclk wclk} {
        [$inst findITerm $pin] disconnect
    }
}

# CLOCK TREE
# The tile clock pins are balanced against the top's registers by the insertion delay of the
# tile's timing view.

estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts

# SRAM CLOCK PINS AT THE FEEDER'S GATE
# The SRAM's typical view asks 50 ps of hold on every input, launched from registers of the same
# gated branch. The SRAMs of a feeder get a branch of their own from the gate's output: a root
# buffer beside the gate, and a buffer beside each SRAM's clock pins. That branch is faster than
# the registers' (the branch root with 25 leaves, then the leaf nets), so the SRAMs are clocked
# ahead of the registers that write them. The read address has the setup to spare.
# Two cheaper layouts were tried and failed. Clock wires of 30 to 50 um straight from the gate
# slowed the small gate and with it every register of the feeder by 28 ps at SS, and one buffer
# beside the gate left the SRAM clock pins at up to 86 ps of slew at TT.

set dbu [$block getDbUnitsPerMicron]
set index 0
set roots [dict create]
dict for {sram gated} $sram_nets {
    if {![dict exists $roots $gated]} {
        set gate [[$gated getFirstOutput] getInst]
        set net [odb::dbNet_create $block "sram_clock_root_[dict size $roots]"]
        $net setSigType CLOCK
        set root [odb::dbInst_create $block [$db findMaster $sram_clock_root] "sram_clock_root_buffer_[dict size $roots]"]
        $root setLocation {*}[$gate getLocation]
        $root setPlacementStatus PLACED
        [$root findITerm A] connect $gated
        [$root findITerm Y] connect $net
        dict set roots $gated $net
    }

    set box [[$sram findITerm rclk] getBBox]
    set side [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
    set x [expr {([$box xMin] + [$box xMax]) / 2 + $side * 2 * $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] "sram_clock_buffer_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [dict get $roots $gated]
    [$buffer findITerm Y] connect $net
    foreach pin {rclk wclk} {
        [$sram findITerm $pin] connect $net
    }
    puts [format "SRAM clock: %s on %s from %s" [$sram getName] $sram_clock_buffer [[dict get $roots $gated] getName]]
    incr index
}
global_connect
detailed_placement

# SCAN CHAINS BY LEAF
# The top's own chains are stitched again on the tree, leaf by leaf, as the tile's are.

lassign [scan_flops_by_domain] domains followers
restitch_chain_set_by_clock $dac_scan_chains [dict get $domains dac_clk] $followers $scan_rows \
    $scan_port_buffer $scan_port_inverter
restitch_chain_set_by_clock [list $apb_scan_chain] [dict get $domains apb_clk] $followers 1 \
    $scan_port_buffer $scan_port_inverter
check_top_chains [list {*}$dac_scan_chains $apb_scan_chain]

# CONSTRAINTS AGAIN
# The port budgets count from the mean arrival of the tree just built. The scan enable is left
# free, so that repairs see the shift paths too.

set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints_on_wires
unset_case_analysis [get_ports scan_en]
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR

# Hold is repaired once, on extracted wires after detailed routing. On placement wires the
# sample inputs took about twice the delay that the routed layout needs.

repair_design
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
source [file join [file dirname [info script]] timing.tcl]

save_stage
