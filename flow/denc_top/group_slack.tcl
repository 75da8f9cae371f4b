source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] signoff_references.tcl]

# WIRES AND CONSTRAINTS
# The flow's own extraction at one corner, with the port budgets counted from sign-off's reference
# registers, so that the groups differ by the wires alone.

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc_with_signoff_references $::env(TOP_SDC) $::env(SIGNOFF_TIMING) $::env(SIGNOFF_REFERENCE_SDC)
set_propagated_clock [all_clocks]
count_output_hold_from_early_arrival

# GROUPS
# By endpoint, as flow/common/group_slack.py groups sign-off's record.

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

set groups [list \
    feed_window [pins_of $tiles feed_window*] \
    ctl [pins_of $tiles ctl_*] \
    cfg [pins_of $tiles cfg_*] \
    exchange [concat [pins_of $tiles xe_code_in*] [pins_of $tiles xw_code_in*]] \
    sram_write [pins_of $srams w*_in*] \
    sram_read [pins_of $srams r*_in*] \
    registers [all_registers -data_pins] \
    code_out [get_ports {code_out[*]}] \
    apb_out [get_ports -filter "direction == output" apb_p*]]

set report [open $::env(GROUP_REPORT) w]
foreach {group pins} $groups {
    set path [lindex [find_timing_paths -path_delay $::env(DELAY) -sort_by_slack -to $pins] 0]
    if {$path eq ""} {
        error "no path in group $group"
    }
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $report [format "%s %.1f %s" $group $slack $endpoint]
    puts [format "GROUP %-12s %8.1f ps  %s" $group $slack $endpoint]
}
close $report
