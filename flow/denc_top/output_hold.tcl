# OUTPUT HOLD BUDGETS
# The layout tool counts an output's hold budget from the late clock arrival at the reference
# register, less the reconvergence credit, where sign-off's timer counts it from the early
# arrival. The flow read code_out hold at FF 23 to 31 ps worse than sign-off, and its repair
# padded ports that sign-off passes by over 30 ps. The minimum output delays, 0 in the SDC, are
# set again from the early arrival. With SS and FF in one session that arrival is FF's, so
# output hold reads lenient at SS, where it has 80 ps and more to spare.
#
# The layout tool warns of a port whose minimum and maximum are given in different forms, so
# the SDC's pair against the reference register stays whole. Its minimum becomes the late less
# the early arrival there, which the tool reads as the early arrival less the reconvergence
# credit. It therefore never binds, and the minimum from the early arrival sets every slack.

proc count_output_hold_from_early_arrival {} {
    foreach {outside ports} [list $::dac_outside [concat [get_ports code_out*] $::dac_scan_out] \
            $::apb_outside [concat $::apb_outputs [get_ports {scan_out[40]}]]] {
        if {[lsearch $outside -reference_pin] < 0} {
            error "output hold: no reference register in '$outside'"
        }
        set clock [lindex $outside [expr {[lsearch $outside -clock] + 1}]]
        set reference [lindex $outside end]
        set early [get_property $reference arrival_min_rise]
        set late [get_property $reference arrival_max_rise]
        unset_output_delay -min -clock $clock $ports
        set_output_delay {*}$outside -min [expr {$late - $early}] -add_delay $ports
        set_output_delay -min [expr {-$early}] -clock $clock -source_latency_included \
            -network_latency_included -add_delay $ports
    }
}
