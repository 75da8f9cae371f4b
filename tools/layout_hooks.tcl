# Commands of laypnr that OpenROAD does not have, each behind a procedure that the layout scripts
# in flow/ call by its purpose. Another layout tool replaces this file alone. Every stage of the
# top sources it from flow/denc_top/setup.tcl, by the path in LAYOUT_HOOKS.

# laypnr's repairs also buffer long nets against crosstalk, which no limit of this design asks
# for; over the tile row that took 9,117 buffers at global route.
proc flow_skip_noise_repair {} {
    set_signoff_parts -noise_cures 0
}

# Setup and hold repair on extracted wires, in rounds that route the changed nets and extract
# again. Margins in ps. laypnr's hold repair also pads ends that already meet the margin, unless
# -hold_missed_only is given: after detailed routing of the top that took 1,361 hold cells and
# 1,289 resized cells for five ends under the margin, 921 of the cells on code_out paths with
# 17.7 ps of hold or more. With the option the same database took 4 cells and one resize.
# Without a hold margin the rounds repair setup and limits alone (-skip_hold).
proc flow_repair_on_routes {setup_margin {hold_margin ""}} {
    if {$hold_margin eq ""} {
        set hold [list -skip_hold]
    } else {
        set hold [list -hold_margin $hold_margin -hold_args "-hold_missed_only"]
    }
    repair_routed_timing -setup_margin $setup_margin {*}$hold \
        -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules" \
        -route_args "-droute_end_iter 64"
}

# Later repairs keep a buffer that stands alone on an input port.
proc flow_keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# Placement and repairs price the power of a test played on the netlist from a VCD of the
# block's ports. The setting ends with the session, so every stage that repairs gives it again.
proc flow_power_test {vcd scope} {
    set_power_test -input_vcd $vcd -scope $scope
}

# Worth of power and of period, each in percent of area. From a power weight of 1 on, placement
# also lines registers up for their clock; from 2 on, the period's weight must be twice as high
# or the period suffers.
proc flow_price_power {power_weight period_weight} {
    set_opt_config -area_per_power $power_weight -area_per_period $period_weight
}
