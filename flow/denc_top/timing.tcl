# TIMING BY CORNER

report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
if {[info exists ::env(TOP_LIBERTY_FAST)]} {
    foreach corner {slow fast} {
        puts "\nCORNER $corner"
        report_checks -path_delay max -scenes $corner -format slack_only -digits 1
        report_checks -path_delay min -scenes $corner -format slack_only -digits 1
    }
}
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_check_types -max_transition -max_capacitance -max_fanout -violators

# WORST PATHS

report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -digits 1 -fields {fanout cap slew}

# CLOCK PINS
# Latency at the registers against that at the SRAMs and at the tiles' clock pins.

set register_latency {}
set slowest 0.0
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    lappend register_latency [get_property $pin arrival_max_rise]
    set slowest [expr {max($slowest, [get_property $pin slew_max])}]
}
set register_latency [lsort -real $register_latency]
puts [format "Clock pins: registers %.1f to %.1f ps, slowest slew %.1f ps" \
    [lindex $register_latency 0] [lindex $register_latency end] $slowest]
foreach pattern {*/rclk */dac_clk} {
    set latency [lsort -real [lmap pin [get_pins -hierarchical $pattern] { get_property $pin arrival_max_rise }]]
    puts [format "Clock pins: %s %.1f to %.1f ps" $pattern [lindex $latency 0] [lindex $latency end]]
}

# APB REGISTER GROUPS
# Each register group of the register file has a clock gate of its own, and single flops such as
# the synchronizers are left out. The WEIGHT(c) groups must be clocked like the others: their
# mean arrival lies within the spread of the other groups' means.

if {[info exists ::clock_tree_built]} {
    set groups {}
    foreach pin [all_registers -clock apb_clk -clock_pins] {
        set name [string map {\\ {}} [get_full_name $pin]]
        if {![regexp {^u_register_file\.([^.$]+)\.} $name -> group] &&
            ![regexp {^u_register_file\.([^.$\[]+)} $name -> group]} continue
        dict lappend groups $group [get_property $pin arrival_max_rise]
    }
    set weights {}
    set others {}
    foreach group [lsort -dictionary [dict keys $groups]] {
        set arrivals [dict get $groups $group]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "APB group %-32s %3d flops, clock %.1f ps mean, %.1f to %.1f ps" $group \
            [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        if {[string match chan_weight* $group]} {
            dict set weights $group $mean
        } elseif {[llength $arrivals] >= 4} {
            lappend others $mean
        }
    }
    if {[dict size $weights] != 4 || [llength $others] < 4} {
        error "APB groups: [dict size $weights] WEIGHT groups and [llength $others] others found"
    }
    set low [tcl::mathfunc::min {*}$others]
    set high [tcl::mathfunc::max {*}$others]
    dict for {group mean} $weights {
        if {$mean < $low || $mean > $high} {
            error [format "APB groups: %s clocked at %.1f ps, outside %.1f to %.1f ps of the others" \
                $group $mean $low $high]
        }
    }
    puts [format "Check: the WEIGHT groups' clock lies within %.1f to %.1f ps of the other APB groups" $low $high]
}
