source [file join [file dirname [info script]] .. denc_top setup.tcl]
source [file join [file dirname [info script]] .. denc_top settings.tcl]

set block [ord::get_db_block]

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
detailed_route -output_drc $results/$::env(STAGE).drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
check_wiring

save_stage

# TIMING ON EXTRACTED WIRES

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints_on_wires
source [file join [file dirname [info script]] .. denc_top timing.tcl]
