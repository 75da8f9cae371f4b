source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# SRAM CLOCK PINS OFF
# The tree builder would put the SRAMs on a macro branch near the root, clocked long before
# the feeder's read registers. Their clock pins leave the gated clock net here and get a leaf
# of the feeder's own branch after the tree is built.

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

# SRAM CLOCK PINS ON THE FEEDER'S BRANCH
# Each SRAM gets a buffer of its own, of the size of the nearest leaf buffer under its gate
# and driven from that leaf buffer's input, so that both pins see the latency of a leaf.

proc leaf_buffers {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        set driver [[$net getFirstOutput] getInst]
        if {$registers && [regexp {^BUF} [[$driver getMaster] getName]]} {
            lappend leaves $driver
        }
    }
    return $leaves
}

set index 0
dict for {sram gated} $sram_nets {
    set box [[$sram findITerm rclk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set distance Inf
    foreach leaf [leaf_buffers $gated] {
        set leaf_box [$leaf getBBox]
        set span [expr {abs(([$leaf_box xMin] + [$leaf_box xMax]) / 2 - $x) + \
                        abs(([$leaf_box yMin] + [$leaf_box yMax]) / 2 - $y)}]
        if {$span < $distance} {
            set distance $span
            set nearest $leaf
        }
    }
    if {$nearest eq ""} {
        error "clock: no leaf buffer under the gate of [$sram getName]"
    }

    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$nearest getMaster] "sram_clock_buffer_$index"]
    set side [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
    $buffer setLocation [expr {$x + $side * 2 * [$block getDbUnitsPerMicron]}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach pin {rclk wclk} {
        [$sram findITerm $pin] connect $net
    }
    puts [format "SRAM clock: %s on %s beside leaf %s, %.1f um away" [$sram getName] \
        [[$buffer getMaster] getName] [$nearest getName] [expr {$distance / 1000.0}]]
    incr index
}
global_connect
detailed_placement

# CONSTRAINTS AGAIN
# The port budgets count from the mean arrival of the tree just built. The scan enable is left
# free, so that hold repair covers the shift paths into SI too.

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR

repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]

# DETAILED PLACEMENT

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
source [file join [file dirname [info script]] timing.tcl]

save_stage
