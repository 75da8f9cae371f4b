if {![info exists results]} {
    source [file join [file dirname [info script]] setup.tcl]
    source [file join [file dirname [info script]] settings.tcl]
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set report $results/$::env(STAGE)_$corner.rpt

# Wires are extracted once routed, and estimated from the global routes or the placement before.
switch -glob -- $::env(STAGE) {
    5_1_* { estimate_parasitics -global_routing }
    5_* - 6_* { extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules }
    default { estimate_parasitics -placement }
}
if {[info exists ::clock_tree_built]} {
    read_constraints_on_wires
}

set tiles [get_cells -filter "ref_name == denc_tile" *]
set srams [get_cells -filter "ref_name == fakeregfile_128x64" *]
proc pins_of {cells pattern} {
    set found {}
    foreach pin [get_pins -of_objects $cells] {
        if {[string match $pattern [get_property $pin lib_pin_name]]} {
            lappend found $pin
        }
    }
    return $found
}
set paths {-format full_clock_expanded -fields {slew cap fanout} -digits 1 -group_path_count 3}
proc heading {title} {
    set file [open $::report a]
    puts $file "\n==== $title"
    close $file
}

# SUMMARY

puts "timing of $::env(STAGE) at $corner"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_design_area >> $report

# FEEDER TO TILES

heading "feed_window, setup"
report_checks -path_delay max {*}$paths -to [pins_of $tiles feed_window*] >> $report
heading "feed_window, hold"
report_checks -path_delay min {*}$paths -to [pins_of $tiles feed_window*] >> $report
heading "ctl, setup"
report_checks -path_delay max {*}$paths -to [pins_of $tiles ctl_*] >> $report
heading "cfg, setup"
report_checks -path_delay max {*}$paths -to [pins_of $tiles cfg_*] >> $report

# SRAM WRITE AND READ

heading "SRAM write, setup"
report_checks -path_delay max {*}$paths -to [pins_of $srams w*_in*] >> $report
heading "SRAM write, hold"
report_checks -path_delay min {*}$paths -to [pins_of $srams w*_in*] >> $report
heading "SRAM read address, setup"
report_checks -path_delay max {*}$paths -to [pins_of $srams r*_in*] >> $report
heading "SRAM read address, hold"
report_checks -path_delay min {*}$paths -to [pins_of $srams r*_in*] >> $report
heading "SRAM read data, setup"
report_checks -path_delay max {*}$paths -from [pins_of $srams rclk] >> $report
heading "SRAM read data, hold"
report_checks -path_delay min {*}$paths -from [pins_of $srams rclk] >> $report

# APB

heading "APB inputs, setup"
report_checks -path_delay max {*}$paths -from [get_ports apb_p*] >> $report
heading "APB outputs, setup"
report_checks -path_delay max {*}$paths -to [get_ports apb_p*] >> $report
heading "apb_clk, setup"
report_checks -path_delay max {*}$paths -from [get_clocks apb_clk] -to [get_clocks apb_clk] >> $report
heading "apb_clk, hold"
report_checks -path_delay min {*}$paths -from [get_clocks apb_clk] -to [get_clocks apb_clk] >> $report

# PARTNER EXCHANGE

heading "exchange, setup"
report_checks -path_delay max {*}$paths -through [pins_of $tiles xe_code_out*] \
    -through [pins_of $tiles xw_code_in*] >> $report
heading "exchange, hold"
report_checks -path_delay min {*}$paths -through [pins_of $tiles xe_code_out*] \
    -through [pins_of $tiles xw_code_in*] >> $report

# CODE OUTPUTS

heading "code_out, setup"
report_checks -path_delay max {*}$paths -to [get_ports code_out*] >> $report

# PORT REGISTERS
# Registers behind input ports and ahead of output ports, against the mean clock arrival of
# their clock's registers.

if {[info exists ::clock_tree_built]} {
    heading "port registers against the mean arrival"
    set file [open $report a]
    foreach clock {dac_clk apb_clk} {
        # The SDC's own helper gives each register's latency, midway between early and late.
        set latency {}
        dict for {pin time} [lindex [::clock_arrival::sinks $clock] 1] {
            dict set latency [get_full_name $pin] $time
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $latency]] / [dict size $latency]}]
        set at_ports {}
        set inputs [get_ports -filter "direction == input" {smp_* apb_p* *_rst_n}]
        foreach cell [concat \
            [get_fanout -from $inputs -endpoints_only -only_cells] \
            [get_fanin -to [get_ports {apb_p* code_out*}] -startpoints_only -only_cells]] {
            set clock_pin "[get_full_name $cell]/CLK"
            if {[dict exists $latency $clock_pin]} {
                dict set at_ports $clock_pin [expr {[dict get $latency $clock_pin] - $mean}]
            }
        }
        set offsets [lsort -real -index 1 [lmap {pin offset} $at_ports { list $pin $offset }]]
        puts $file [format "%s: mean %.1f ps over %d registers, %d port registers from %+.1f to %+.1f ps" \
            $clock $mean [dict size $latency] [llength $offsets] \
            [lindex $offsets 0 1] [lindex $offsets end 1]]
        foreach entry [concat [lrange $offsets 0 4] [lrange $offsets end-4 end]] {
            puts $file [format "  %+7.1f  %s" [lindex $entry 1] [lindex $entry 0]]
        }
    }
    close $file
}
