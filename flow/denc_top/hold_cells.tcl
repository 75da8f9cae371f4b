source [file join [file dirname [info script]] open_signoff.tcl]

set corner $::env(CORNER)
set report $::env(HOLD_REPORT)
set block [ord::get_db_block]
set file [open $report w]
close $file
proc heading {title} {
    set file [open $::report a]
    puts $file "\n==== $title"
    close $file
}
proc line {text} {
    set file [open $::report a]
    puts $file $text
    close $file
    puts $text
}

# CELLS BY ORIGIN
# Repair names the cells it adds by purpose. Cells with any other name come from synthesis,
# except the tie cells that the floorplan splits per pin.

set origins {}
set hold_cells {}
set delay_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    set name [$inst getName]
    if {[string match TIE* [$master getName]]} {
        set origin tie
    } elseif {[regexp {^(hold|rebuffer|input|output|load_slew|remap|clkbuf|sram_clock|eco_input|scan_in_buffer)} $name -> origin]} {
    } else {
        set origin synthesis
    }
    dict incr origins $origin
    if {$origin eq "hold"} {
        lappend hold_cells $inst
    } elseif {[string match HB* [$master getName]]} {
        lappend delay_cells $inst
    }
}
heading "cells by origin"
foreach {origin count} [lsort -stride 2 -index 1 -integer -decreasing $origins] {
    line [format "%-18s %6d" $origin $count]
}
line [format "%-18s %6d" total [tcl::mathop::+ {*}[dict values $origins]]]

# HOLD CELLS BY THE PATHS THEY SERVE
# Each cell is put in the first class that its fan-in or fan-out meets, in the order below.
# Delay cells that repair made of existing buffers are counted beside them.

set class_order {
    "smp_* inputs" "APB inputs" "scan_in inputs" "other inputs" "code_out outputs" "other outputs"
    "into the SRAMs" "into the tiles" "scan shift (SI only)" "apb_clk registers" "dac_clk registers"
}
proc path_class {inst} {
    set cell [sta::db_inst_to_sta $inst]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set starts [get_fanin -to $input -startpoints_only -flat]
    set ends [get_fanout -from $output -endpoints_only -flat]
    set start_ports [lmap pin $starts { if {![$pin is_top_level_port]} continue; get_full_name $pin }]
    set end_ports [lmap pin $ends { if {![$pin is_top_level_port]} continue; get_full_name $pin }]
    if {[lsearch -glob $start_ports smp_*] >= 0} { return "smp_* inputs" }
    if {[lsearch -glob $start_ports apb_*] >= 0} { return "APB inputs" }
    if {[lsearch -glob $start_ports scan_in*] >= 0} { return "scan_in inputs" }
    if {[llength $start_ports]} { return "other inputs" }
    if {[lsearch -glob $end_ports code_out*] >= 0} { return "code_out outputs" }
    if {[llength $end_ports]} { return "other outputs" }
    set kinds {}
    foreach pin $ends {
        set cell [get_cells -of_objects $pin]
        set reference [get_property $cell ref_name]
        if {$reference eq "fakeregfile_128x64"} {
            dict set kinds SRAM 1
        } elseif {$reference eq "denc_tile"} {
            dict set kinds tile 1
        } elseif {[get_property $pin lib_pin_name] eq "SI"} {
            dict set kinds scan 1
        } else {
            dict set kinds data 1
        }
    }
    set clocks {}
    foreach pin $starts {
        foreach clock [get_property $pin clocks] {
            lappend clocks [get_name $clock]
        }
    }
    if {[dict exists $kinds SRAM]} { return "into the SRAMs" }
    if {[dict exists $kinds tile]} { return "into the tiles" }
    if {[dict keys $kinds] eq "scan"} { return "scan shift (SI only)" }
    if {"apb_clk" in $clocks} { return "apb_clk registers" }
    return "dac_clk registers"
}

set listing [open [file rootname $report].tsv w]
set classes {}
foreach inst $hold_cells {
    set class [path_class $inst]
    dict incr classes $class
    puts $listing [join [list hold [$inst getName] [[$inst getMaster] getName] $class] "\t"]
}
set sized {}
foreach inst $delay_cells {
    set class [path_class $inst]
    dict incr sized $class
    puts $listing [join [list sized [$inst getName] [[$inst getMaster] getName] $class] "\t"]
}
close $listing
heading "hold cells by the paths they serve, with delay cells sized from other buffers"
line [format "%-22s %6s %6s" class hold sized]
foreach class $class_order {
    line [format "%-22s %6d %6d" $class \
        [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}] \
        [expr {[dict exists $sized $class] ? [dict get $sized $class] : 0}]]
}
line [format "%-22s %6d %6d" total [llength $hold_cells] [llength $delay_cells]]
set scan_class "scan shift (SI only)"
set scan_count [expr {([dict exists $classes $scan_class] ? [dict get $classes $scan_class] : 0) + \
    ([dict exists $sized $scan_class] ? [dict get $sized $scan_class] : 0)}]
set all_count [expr {[llength $hold_cells] + [llength $delay_cells]}]
line [format "hold and sized cells together: %d, of which scan shift %d and all other paths %d" \
    $all_count $scan_count [expr {$all_count - $scan_count}]]

# PORT PATHS
# For each port, the hold cells on its worst hold path, the delay they add and the hold slack
# with and without them.

set hold_names {}
foreach inst $hold_cells {
    dict set hold_names [$inst getName] 1
}
proc spread {values} {
    set values [lsort -real $values]
    format "%.1f / %.1f / %.1f" [lindex $values 0] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]
}
proc port_paths {direction ports title} {
    set per_port {}
    set added {}
    set without {}
    set slacks {}
    set registers {}
    foreach port $ports {
        set path_end [lindex [find_timing_paths -path_delay min $direction $port] 0]
        if {$path_end eq ""} {
            error "no hold path at [get_full_name $port]"
        }
        set slack [get_property $path_end slack]
        lappend registers [get_cells -quiet -of_objects [get_property $path_end endpoint]]
        set count 0
        set delay 0.0
        set previous 0.0
        foreach point [$path_end points] {
            set pin [$point pin]
            if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"
                    && [dict exists $::hold_names [get_full_name [get_cells -of_objects $pin]]]} {
                incr count
                set delay [expr {$delay + [sta::time_sta_ui [expr {[$point arrival] - $previous}]]}]
            }
            set previous [$point arrival]
        }
        dict incr per_port [expr {min($count, 4)}]
        lappend added $delay
        lappend without [expr {$slack - $delay}]
        lappend slacks $slack
    }
    heading "$title at $::corner"
    line "[llength $ports] ports by hold cells on the worst hold path (4 is 4 or more):"
    foreach count [lsort -integer [dict keys $per_port]] {
        line [format "  %d  %4d" $count [dict get $per_port $count]]
    }
    line "hold cell delay on the path (ps, least / mean / most): [spread $added]"
    line "hold slack (ps): [spread $slacks]"
    line "hold slack without the hold cells (ps): [spread $without]"
    return $registers
}
set first_registers [port_paths -from [get_ports {smp_data* smp_valid*}] "smp_* inputs to their first register"]
port_paths -to [get_ports code_out*] "tile code_out to the code_out ports"

# CLOCK ARRIVAL
# The SDC's own helper gives each register's arrival midway between early and late. The input
# budget counts from the reference pin that at_mean_arrival picks near their mean.

set latency {}
dict for {pin time} [lindex [::clock_arrival::sinks dac_clk] 1] {
    dict set latency [get_full_name $pin] $time
}
set mean [expr {[tcl::mathop::+ {*}[dict values $latency]] / [dict size $latency]}]
set reference [lindex [at_mean_arrival dac_clk] end]
proc arrivals {pins} {
    set early [lmap pin $pins { get_property $pin arrival_min_rise }]
    set late [lmap pin $pins { get_property $pin arrival_max_rise }]
    set middle [lmap pin $pins { dict get $::latency [get_full_name $pin] }]
    list [spread $early] [spread $middle] [spread $late]
}
set input_clocks {}
foreach cell $first_registers {
    dict set input_clocks [get_full_name $cell] [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
}
set input_clocks [dict values $input_clocks]
heading "dac_clk arrival at $corner (ps, least / mean / most)"
line [format "mean of %d registers, midway between early and late: %.1f" [dict size $latency] $mean]
line [format "%-34s %-22s %-22s %-22s" pins early middle late]
line [format "%-34s %-22s %-22s %-22s" "reference [get_full_name $reference]" {*}[arrivals [list $reference]]]
line [format "%-34s %-22s %-22s %-22s" "[llength $input_clocks] smp_* input registers" {*}[arrivals $input_clocks]]

# PATHS

set paths {-path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1}
heading "worst smp_* hold paths at $corner"
report_checks -from [get_ports {smp_data* smp_valid*}] -group_path_count 3 {*}$paths >> $report
heading "worst code_out hold path at $corner"
report_checks -to [get_ports code_out*] {*}$paths >> $report
