# The hold repair of the ECO stage runs at FF alone, so it cannot see what its delay cells and
# its slew buffers cost at SS. This stage makes those cells faster on the paths that end below
# the setup target at SS. The moves are planned at SS and checked for hold at FF, each corner in
# a session of its own on sign-off's parasitics and reference registers of the hold-repaired
# layout, since the flow's extraction reads these paths up to 7 ps off. Only then are the cells
# swapped on the routed database.

set step $::env(SETUP_ECO_STEP)
if {$step eq "apply"} {
    source [file join [file dirname [info script]] setup.tcl]
} else {
    source [file join [file dirname [info script]] open_signoff.tcl]
}
source [file join [file dirname [info script]] settings.tcl]
set swaps_file $::env(SETUP_ECO_SWAPS)
set block [ord::get_db_block]

proc plain_buffer {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
        error "setup ECO: no threshold voltage in $master"
    }

    # A cell that drives a long net gets the stronger buffer
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) \
        / [$::block getDbUnitsPerMicron]}]
    return [expr {$length > $::setup_eco_long_net ? "BUFx4_ASAP7_75t_$vt" : "BUFx2_ASAP7_75t_$vt"}]
}

proc read_swaps {} {
    set swaps {}
    set file [open $::swaps_file]
    foreach line [split [string trim [read $file]] "\n"] {
        if {$line eq ""} continue
        lassign $line name from to
        dict set swaps $name [list $from $to]
    }
    close $file
    return $swaps
}

proc write_swaps {swaps path} {
    set file [open $path w]
    dict for {name masters} $swaps {
        puts $file "$name [lindex $masters 0] [lindex $masters 1]"
    }
    close $file
}

proc swap_all {swaps index} {
    dict for {name masters} $swaps {
        replace_cell [get_cells $name] [lindex $masters $index]
    }
}

# A move makes a cell one step faster. A delay cell of the hold repair goes one size smaller,
# and the smallest one, or a delay cell that another repair used as a buffer, becomes a plain
# buffer. Any other logic cell first takes the SLVT flavour of its own size, which keeps its
# footprint, and an SLVT buffer or inverter then takes the next size up.
proc faster {inst master} {
    if {[regexp {^HB([2-4])xp67_ASAP7_75t_([A-Z]+)$} $master -> size vt] && [string match hold* [$inst getName]]} {
        return HB[expr {$size - 1}]xp67_ASAP7_75t_$vt
    }
    if {[string match HB*xp67_ASAP7_75t_* $master]} {
        return [plain_buffer $inst]
    }
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [string match clk* [$inst getName]] || [regexp {^(SDF|DFF|ICG|DHL|DLL|TIE|FILL|TAP|DECAP)} $master]} {
        return ""
    }
    if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> cell vt] && [llength [get_lib_cells -quiet */${cell}_ASAP7_75t_SL]]} {
        return ${cell}_ASAP7_75t_SL
    }
    foreach {small large} {INVx1 INVx2 INVx2 INVx3 INVx3 INVx4 BUFx2 BUFx3 BUFx3 BUFx4} {
        if {$master eq "${small}_ASAP7_75t_SL"} {
            return ${large}_ASAP7_75t_SL
        }
    }
    return ""
}

proc endpoint_slack {endpoint delay} {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
        set pin [get_ports $endpoint]
    }
    return [get_property [lindex [find_timing_paths -path_delay $delay -to $pin] 0] slack]
}

switch $step {
    plan {
        # PLAN AT SS
        # Each endpoint below the target gets moves on its path, repair buffers first and delay
        # cells after, one step at a time, until it reaches the target.
        set paths [find_timing_paths -path_delay max -slack_max $setup_eco_target -group_path_count 100000 \
            -endpoint_path_count 1 -sort_by_slack]
        puts [format "setup ECO: %d endpoints below %.0f ps at SS, worst %.1f ps" [llength $paths] \
            $setup_eco_target [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0}]]
        set swaps {}
        set short {}
        foreach path $paths {
            set endpoint [get_full_name [get_property $path endpoint]]
            set cells {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
                if {$inst eq "NULL" || [faster $inst [[$inst getMaster] getName]] eq ""} continue
                if {[string match hold* [$inst getName]]} {
                    lappend cells $inst
                } else {
                    set cells [linsert $cells 0 $inst]
                }
            }
            set slack [endpoint_slack $endpoint max]
            foreach inst $cells {
                while {$slack < $setup_eco_target} {
                    set name [$inst getName]
                    set master [[$inst getMaster] getName]
                    set next [faster $inst $master]
                    if {$next eq ""} break
                    replace_cell [get_cells $name] $next
                    if {![dict exists $swaps $name]} {
                        dict set swaps $name [list $master $next]
                    } else {
                        dict set swaps $name [list [lindex [dict get $swaps $name] 0] $next]
                    }
                    set slack [endpoint_slack $endpoint max]
                }
            }
            puts [format "setup ECO: %-60s %7.1f ps" $endpoint $slack]
            if {$slack < $setup_eco_target} {
                lappend short $endpoint
            }
        }
        puts [format "setup ECO: %d cells changed, %d endpoints still below the target, worst setup at SS %.1f ps" \
            [dict size $swaps] [llength $short] [worst_slack -max]]
        write_swaps $swaps $swaps_file
    }
    check {
        # CHECK AT FF
        # A changed cell that now carries a hold path below the target goes one step back
        # towards its old cell, worst first, until every changed cell passes.
        set swaps [read_swaps]
        swap_all $swaps 1
        set target $setup_eco_hold_target
        set kept $swaps
        while {1} {
            set worst_name ""
            set worst_slack 1e9
            dict for {name masters} $kept {
                set path [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y]] 0]
                if {$path eq ""} continue
                set slack [get_property $path slack]
                if {$slack < $worst_slack} {
                    set worst_slack $slack
                    set worst_name $name
                }
            }
            if {$worst_name eq "" || $worst_slack >= $target} break
            lassign [dict get $kept $worst_name] from to
            set inst [$block findInst $worst_name]
            set step_back $from
            set master $from
            while {1} {
                set next [faster $inst $master]
                if {$next eq "" || $next eq $to} break
                set step_back $next
                set master $next
            }
            puts [format "setup ECO: %s back to %s, hold %.1f ps at FF" $worst_name $step_back $worst_slack]
            replace_cell [get_cells $worst_name] $step_back
            if {$step_back eq $from} {
                dict unset kept $worst_name
            } else {
                dict set kept $worst_name [list $from $step_back]
            }
        }
        puts [format "setup ECO: %d of %d cells changed, worst hold through them %.1f ps at FF, worst hold %.1f ps" \
            [dict size $kept] [dict size $swaps] $worst_slack [worst_slack -min]]
        write_swaps $kept $::env(SETUP_ECO_KEPT)
    }
    apply {
        # SWAPS ON THE ROUTED DATABASE
        # Only the swapped cells move, and only their nets are routed again.
        set swaps [read_swaps]
        remove_fillers
        global_route -start_incremental
        set changed {}
        dict for {name masters} $swaps {
            set inst [$block findInst $name]
            replace_cell [get_cells $name] [lindex $masters 1]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $changed} {
                    lappend changed $net
                }
            }
        }
        set placed {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $swaps [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend placed $inst
            }
        }
        detailed_placement
        foreach inst $placed {
            $inst setPlacementStatus PLACED
        }
        foreach net $changed {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_connect
        global_route -end_incremental
        detailed_route -output_drc $results/$::env(STAGE).drc.rpt -droute_end_iter 64 -verbose 1
        check_antennas
        check_wiring
        puts "setup ECO: [dict size $swaps] cells swapped, [llength $changed] nets routed again"

        # FILLERS BACK

        filler_placement $filler_cells
        global_connect
        check_placement -verbose

        save_stage
        extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        read_constraints_on_wires
        source [file join [file dirname [info script]] timing.tcl]
    }
    default {
        error "setup ECO: unknown step $step"
    }
}
