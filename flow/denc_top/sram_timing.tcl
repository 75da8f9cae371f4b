source [file join [file dirname [info script]] open_signoff.tcl]

set corner $::env(CORNER)
set report $::env(SRAM_REPORT)
set summary $::env(SRAM_SUMMARY)

# SRAM DERATE
# Every figure here rests on the SRAM's typical view and its 10% derate, so the run stops when
# the constraints as read lack that derate.

set constraints [file rootname $report].sdc
write_sdc -digits 6 $constraints
set file [open $constraints]
set written [split [read $file] "\n"]
close $file
foreach {side value} {early 0.900000 late 1.100000} {
    if {[lsearch -glob $written "set_timing_derate -cell_delay -$side $value *fakeregfile_128x64*"] < 0} {
        error "no $side derate of $value on the SRAM in $constraints"
    }
}

# SRAM PINS

set srams [get_cells -filter "ref_name == fakeregfile_128x64" *]
if {[llength $srams] != 8} {
    error "[llength $srams] SRAMs found, not 8"
}
proc pins_of {cells patterns} {
    set found {}
    foreach pin [get_pins -of_objects $cells] {
        foreach pattern $patterns {
            if {[string match $pattern [get_property $pin lib_pin_name]]} {
                lappend found $pin
                break
            }
        }
    }
    return $found
}
set groups [list \
    "read data"     -from [pins_of $srams rclk] \
    "read address"  -to [pins_of $srams {raddr_in* ren_in}] \
    "write address" -to [pins_of $srams {waddr_in* wen_in}] \
    "write data"    -to [pins_of $srams {wdata_in* wmask_in*}]]

# WORST PATHS BY GROUP

set file [open $report w]
close $file
set endpoints [open [file rootname $report].tsv w]
set lines {}
foreach {group direction pins} $groups {
    foreach {side check} {max setup min hold} {
        set ends [find_timing_paths -path_delay $side $direction $pins \
            -group_path_count 100000 -endpoint_path_count 1]
        if {![llength $ends]} {
            error "$group: no $check path at $corner"
        }
        set ranked [lsort -real -index 0 [lmap end $ends {
            list [get_property $end slack] [get_full_name [get_property $end endpoint]] \
                [get_full_name [get_property $end startpoint]]
        }]]
        foreach entry $ranked {
            puts $endpoints [join [list $group $check {*}$entry] "\t"]
        }
        lassign [lindex $ranked 0] slack endpoint startpoint
        set failing [llength [lmap entry $ranked { if {[lindex $entry 0] >= 0} continue; set entry }]]
        lappend lines [format "%-14s %-6s %-6s %8.1f %6d %6d  %s  from %s" $group $corner $check \
            $slack [llength $ranked] $failing $endpoint $startpoint]

        set file [open $report a]
        puts $file "\n==== $group, $check at $corner"
        close $file
        report_checks -path_delay $side $direction $pins -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $report
    }
}

close $endpoints

# SUMMARY

set file [open $summary w]
puts $file "SRAM paths, func at $corner: $::env(PREVIOUS) with $::env(SIGNOFF_SPEF)"
puts $file "estimates: the SRAM has a typical view only, its delays derated by 10% at every corner"
puts $file [format "%-14s %-6s %-6s %8s %6s %6s  %s" group corner check "ps" ends failed "worst endpoint"]
foreach line $lines {
    puts $file $line
}
close $file
puts [join $lines "\n"]
