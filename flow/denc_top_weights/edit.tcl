source [file join [file dirname [info script]] .. denc_top setup.tcl]
source [file join [file dirname [info script]] .. denc_top settings.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# START CELLS
# Every logic cell of the start database is held in the repairs of the later stages.

set handle [open $::env(ECO_START_CELLS) w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    puts $handle [$inst getName]
}
close $handle
set handle [open $::env(ECO_START_NETS) w]
foreach net [$block getNets] {
    puts $handle [$net getName]
}
close $handle

global_route -start_incremental

# EDIT
# The edit file names each new cell and net, each pin to connect with the nets that may serve
# it, each clock pin with its clock, and each start cell to sweep. Where several nets carry the
# function a pin needs, the pin takes the one whose driver is nearest once its cell is placed.

set new_cells {}
set roles [dict create]
set choices {}
set clock_pins {}
set touched [dict create]

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc eco_cell {name master role} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "ECO: cannot create $name of $master"
    }
    lappend ::new_cells $cell
    dict set ::roles $name $role
}

proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "ECO: net $name exists"
    }
    odb::dbNet_create $::block $name
}

proc find_cell {name} {
    set cell [$::block findInst $name]
    if {$cell eq "NULL"} {
        error "ECO: no cell $name"
    }
    return $cell
}

proc connect_pin {cell pin net} {
    set iterm [$cell findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$cell getName] has no pin $pin"
    }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc eco_connect {name pin nets} {
    set cell [find_cell $name]
    set candidates {}
    foreach net_name $nets {
        set net [$::block findNet $net_name]
        if {$net eq "NULL"} {
            error "ECO: no net $net_name for $name/$pin"
        }
        lappend candidates $net
    }
    connect_pin $cell $pin [lindex $candidates 0]
    if {[llength $candidates] > 1} {
        lappend ::choices [list $cell $pin $candidates]
    }
}

proc eco_disconnect {name pin} {
    set iterm [[find_cell $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
}

proc eco_clock {name pin clock} {
    lappend ::clock_pins [list [find_cell $name] $pin $clock]
}

proc eco_remove {name} {
    set cell [find_cell $name]
    foreach iterm [$cell getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            touch [$iterm getNet]
        }
    }
    odb::dbInst_destroy $cell
}

source $::env(ECO_EDIT)
puts "ECO: [llength $new_cells] cells added, [llength $choices] pins to place by nearest driver"

# PLACEMENT FROM BUDGETS
# A WEIGHT(c) register launches into channel c's shadow registers within the 800 ps bound of
# the crossing, and takes its write data with the 10 ns APB cycle less the 4.5 ns input budget.
# With wire delay growing with length, the group goes where both budgets are spent alike, which
# puts it at a share of crossing / (crossing + APB) of the way from the channel's loads to the
# write data's drivers.
set crossing_budget 730           ;# ps, 800 less clock to output and setup
set apb_budget 5440               ;# ps, 10,000 less 4,500, uncertainty and setup
set share [expr {double($crossing_budget) / ($crossing_budget + $apb_budget)}]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_center {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [center [$driver getInst]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc is_new {inst} {
    dict exists $::roles [$inst getName]
}

# Loads of a net, through the new inverters
proc placed_loads {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![is_new $inst]} {
            lappend points [center $inst]
            continue
        }
        if {[string match INV* [[$inst getMaster] getName]]} {
            set points [concat $points [placed_loads [[$inst findITerm Y] getNet]]]
        }
    }
    return $points
}

proc place_at {inst point} {
    $inst setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
    $inst setPlacementStatus PLACED
}

set groups [dict create]
foreach cell $new_cells {
    set role [dict get $roles [$cell getName]]
    if {[regexp {^(flop|gate) (\d)$} $role -> kind channel]} {
        dict lappend groups $channel $cell
    }
}
dict for {channel cells} $groups {
    set loads {}
    set sources {}
    foreach cell $cells {
        if {![string match SDFH* [[$cell getMaster] getName]]} continue
        set loads [concat $loads [placed_loads [[$cell findITerm QN] getNet]]]
        lappend sources [driver_center [[$cell findITerm D] getNet]]
    }
    set load_center [mean $loads]
    set source_center [mean $sources]
    set point [list \
        [expr {[lindex $load_center 0] + $share * ([lindex $source_center 0] - [lindex $load_center 0])}] \
        [expr {[lindex $load_center 1] + $share * ([lindex $source_center 1] - [lindex $load_center 1])}]]
    puts [format "ECO: WEIGHT(%d) loads at (%.1f, %.1f), write data at (%.1f, %.1f), placed at (%.1f, %.1f) um" \
        $channel {*}[lmap value [concat $load_center $source_center $point] {expr {$value / double($dbu)}}]]
    foreach cell $cells {
        place_at $cell $point
    }
}

# Other new cells go to the mean of the cells they connect, placed ones first.
for {set round 0} {$round < 4} {incr round} {
    foreach cell $new_cells {
        if {[regexp {^(flop|gate)} [dict get $roles [$cell getName]]]} continue
        set points {}
        foreach iterm [$cell getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst eq $cell || [$inst getPlacementStatus] eq "NONE"} continue
                if {[is_new $inst] && $round == 0} continue
                lappend points [center $inst]
            }
            foreach bterm [$net getBTerms] {
                set point [driver_center $net]
                if {[llength $point]} {
                    lappend points $point
                }
            }
        }
        if {[llength $points]} {
            place_at $cell [mean $points]
        }
    }
}
foreach cell $new_cells {
    if {[$cell getPlacementStatus] eq "NONE"} {
        error "ECO: [$cell getName] has no placed neighbour"
    }
}

# NEAREST DRIVERS

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

foreach choice $choices {
    lassign $choice cell pin candidates
    set here [center $cell]
    set best ""
    foreach net $candidates {
        set point [driver_center $net]
        if {![llength $point]} continue
        if {$best eq "" || [distance $here $point] < $best_distance} {
            set best $net
            set best_distance [distance $here $point]
        }
    }
    connect_pin $cell $pin $best
}

# CLOCK PINS
# Each new clock gate joins the leaf net of its clock's tree whose buffer is nearest. A net higher
# in the tree would clock the gate's flops ahead of every other register of that clock.

proc clock_leaves {clock} {
    set leaves {}
    foreach net [$::block getNets] {
        if {![string match "clknet_leaf_*_$clock" [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lappend leaves $net
    }
    return $leaves
}

foreach clock_pin $clock_pins {
    lassign $clock_pin cell pin clock
    set here [center $cell]
    set best ""
    foreach net [clock_leaves $clock] {
        set point [driver_center $net]
        if {$best eq "" || [distance $here $point] < $best_distance} {
            set best $net
            set best_distance [distance $here $point]
        }
    }
    if {$best eq ""} {
        error "ECO: no leaf of $clock for [$cell getName]"
    }
    connect_pin $cell $pin $best
    puts "ECO: [$cell getName]/$pin on [$best getName], [expr {$best_distance / double($dbu)}] um from its buffer"
}

# SCAN
# The new flops of each channel go into the APB chain as one run, in the order of their x
# position, after the nearest APB scan flop whose output feeds the next flop's scan input
# directly. Their scan enable is that of the nearest scan flop.

proc scan_successor {flop} {
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    return ""
}

dict for {channel cells} $groups {
    set flops [lsort -command {apply {{a b} {
        expr {[lindex [center $a] 0] - [lindex [center $b] 0]}
    }}} [lmap cell $cells {expr {[string match SDFH* [[$cell getMaster] getName]] ? $cell : [continue]}}]]
    set here [mean [lmap flop $flops {center $flop}]]
    set best ""
    foreach inst [$block getInsts] {
        if {[is_new $inst] || ![string match SDFH* [[$inst getMaster] getName]]} continue
        if {![string match u_register_file.* [$inst getName]]} continue
        if {[scan_successor $inst] eq ""} continue
        set gap [distance $here [center $inst]]
        if {$best eq "" || $gap < $best_distance} {
            set best $inst
            set best_distance $gap
        }
    }
    set next [scan_successor $best]
    set previous_net [[$best findITerm QN] getNet]
    set enable [[$best findITerm SE] getNet]
    foreach flop $flops {
        connect_pin $flop SI $previous_net
        connect_pin $flop SE $enable
        set previous_net [[$flop findITerm QN] getNet]
    }
    connect_pin [$next getInst] SI $previous_net
    puts "ECO: WEIGHT($channel) flops in the APB chain after [$best getName], before [[$next getInst] getName]"
}

# LEGALIZATION
# Fill is taken out around each new cell, the start cells are locked, and only the new cells
# move. The stage after routing fills again.

set fill_margin_x [expr {10 * $dbu}]
set fill_margin_y [expr {4 * 270 * $dbu / 1000}]
set bin [expr {10 * $dbu}]
set boxes [dict create]
foreach cell $new_cells {
    lassign [center $cell] x y
    set box [list [expr {$x - $fill_margin_x}] [expr {$y - $fill_margin_y}] \
        [expr {$x + $fill_margin_x}] [expr {$y + $fill_margin_y}]]
    for {set bx [expr {[lindex $box 0] / $bin}]} {$bx <= [lindex $box 2] / $bin} {incr bx} {
        for {set by [expr {[lindex $box 1] / $bin}]} {$by <= [lindex $box 3] / $bin} {incr by} {
            dict lappend boxes "$bx $by" $box
        }
    }
}
set fill_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set outline [$inst getBBox]
    set key "[expr {[$outline xMin] / $bin}] [expr {[$outline yMin] / $bin}]"
    if {![dict exists $boxes $key]} continue
    foreach box [dict get $boxes $key] {
        if {[$outline xMax] > [lindex $box 0] && [$outline xMin] < [lindex $box 2]
            && [$outline yMax] > [lindex $box 1] && [$outline yMin] < [lindex $box 3]} {
            odb::dbInst_destroy $inst
            incr fill_removed
            break
        }
    }
}
puts "ECO: $fill_removed fill cells taken out"

set locked {}
foreach inst [$block getInsts] {
    if {![is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach cell $new_cells {
    puts [format "ECO: %s %s at (%.2f, %.2f)" [$cell getName] [[$cell getMaster] getName] \
        {*}[lmap value [center $cell] {expr {$value / double($dbu)}}]]
}

# CELL BARS
# Counted before routing and repair: the edit's own cells, a repeater for every 50 um of the
# half perimeter of each net that the edit touched or made, which keeps a small driver under the
# 320 ps slew limit at SS, and one repair cell for each new register or clock gate and each output
# net that the edit drives anew.
set repeater_spacing [expr {50 * $dbu}]
set repeaters 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [center [$iterm getInst]]
    }
    foreach bterm [$net getBTerms] {
        set point [driver_center $net]
        if {[llength $point]} {
            lappend points $point
        }
    }
    if {[llength $points] < 2} continue
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    incr repeaters [expr {$span / $repeater_spacing}]
}
set registers [llength [lsearch -all -regexp [dict values $roles] {^(flop|gate) }]]
set outputs [llength [lsearch -all -regexp [lmap choice [dict keys $touched] {expr {$choice}}] {^apb_p}]]
puts "ECO: cell bars counted before routing: [llength $new_cells] edit cells, $repeaters repeaters, [expr {$registers + $outputs}] repair cells ($registers registers and gates, $outputs outputs)"
puts "ECO: cells_added at most [expr {[llength $new_cells] + $repeaters + $registers + $outputs}]"

# ROUTES
# The wires of every net whose pins changed are taken up, and those nets are routed again.

set rerouted 0
set handle [open $::env(ECO_TOUCHED) w]
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    puts $handle $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
close $handle
puts "ECO: $rerouted nets to route"

global_connect
global_route -end_incremental
detailed_route -output_drc $results/$::env(STAGE).drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
check_wiring

save_stage
