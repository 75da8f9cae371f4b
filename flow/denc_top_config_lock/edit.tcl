source [file join [file dirname [info script]] .. denc_top setup.tcl]
source [file join [file dirname [info script]] .. denc_top settings.tcl]

set block [ord::get_db_block]
set neighbour_margin 10           ;# um around the touched nets' pins

# EDIT
# The table's commands join spare pins to their nets and move the loads that the change puts
# behind a spare gate. No cell is added, moved or resized.

proc eco_net {name} {
    if {[$::block findNet $name] eq "NULL"} {
        odb::dbNet_create $::block $name
    }
}

# The spare gates and ties are dont_touch. A used spare cell is let go for its edit and held
# again after it.
proc eco_connect {instance pin name} {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} {
        error "ECO: no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    set net [$::block findNet $name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        error "ECO: no pin $instance/$pin or no net $name"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
}

global_route -start_incremental
source $::env(ECO_COMMANDS)

# Every net whose pins changed loses its wires and is routed again, tie nets included.
set rerouted 0
foreach name $eco_touched_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO: [llength $eco_touched_nets] nets touched, $rerouted of them had wires"

global_route -end_incremental

# NEIGHBOURS HELD
# The router moves wires of other nets to make way: in the first route of this ECO it rerouted
# 69 nets that the change does not touch, an apb_clk tree net among them. While the touched
# nets are routed, every other net with wire near them stands as special wire of its own
# shapes, and its own wire is detached; it gets that wire back afterwards, unchanged.

set dbu [$block getDbUnitsPerMicron]
set margin [expr {$neighbour_margin * $dbu}]
set window {}
foreach name $eco_touched_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [$iterm getBBox]
        if {$window eq ""} {
            set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $window x0 y0 x1 y1
            set window [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
}
lassign $window x0 y0 x1 y1
set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts [format "ECO: nets held within (%.1f, %.1f) to (%.1f, %.1f) um" {*}[lmap value $window {expr {double($value) / $dbu}}]]

set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $eco_touched_nets [$net getName]] >= 0} continue
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    lassign $window x0 y0 x1 y1
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
    set swire [odb::dbSWire_create $net FIXED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire]
}
puts "ECO: [llength $held] nets held"

detailed_route -output_drc $results/$::env(STAGE).drc.rpt -droute_end_iter 64 -verbose 1

foreach entry $held {
    lassign $entry net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
}

# The held nets' own wires back in place, every rule is checked once more on the whole layout.
detailed_route -check_only -output_drc $results/$::env(STAGE).check.rpt
check_antennas
check_wiring

save_stage

# TIMING ON EXTRACTED WIRES

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints_on_wires
source [file join [file dirname [info script]] .. denc_top timing.tcl]
