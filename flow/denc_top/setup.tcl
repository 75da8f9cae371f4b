# LIBRARIES

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
read_lef $::env(TOP_TILE_LEF)

# Repair after the clock tree sees the fast corner too, for hold.
if {[info exists ::env(TOP_LIBERTY_FAST)]} {
    define_corners slow fast
    foreach liberty $::env(TOP_LIBERTY) {
        read_liberty -corner slow $liberty
    }
    foreach liberty $::env(TOP_LIBERTY_FAST) {
        read_liberty -corner fast $liberty
    }
} else {
    foreach liberty $::env(TOP_LIBERTY) {
        read_liberty $liberty
    }
}

# DESIGN

if {[file extension $::env(PREVIOUS)] eq ".odb"} {
    read_db $::env(PREVIOUS)
    set_routing_layers -signal M2-M7 -clock M4-M7
} else {
    read_verilog $::env(PREVIOUS)
    link_design denc_top
}

# From the clock tree on, clocks are propagated and port budgets count from the tree.
if {[regexp {^[4-9]_} [file tail $::env(PREVIOUS)]]} {
    set ::clock_tree_built 1
}
read_sdc $::env(TOP_SDC)
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)

# Commands of the layout tool that OpenROAD lacks stand behind procedures in the file that
# LAYOUT_HOOKS names.
source $::env(LAYOUT_HOOKS)

# The layout tool's repairs also buffer nets over the tiles against crosstalk, which no limit
# asks for. At global route that took 9,117 buffers, so it is turned off.
flow_skip_noise_repair

# Clock wires are priced on M5, which has a third of the resistance of the kit's clock estimate.
set_wire_rc -clock -layer M5

# The port budgets count from the register nearest the mean clock arrival, which the SDC picks
# on the wires of the moment. Read before the parasitics, it picked a register 4.5 ps early
# at FF once the wires were extracted, so code_out hold read 5 ps better and smp_* hold 3 ps
# worse than sign-off. Each stage reads the SDC again once its wires are estimated or extracted.
source [file join [file dirname [info script]] output_hold.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
proc read_constraints_on_wires {} {
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
    count_output_hold_from_early_arrival
}

set results $::env(TOP_RESULTS)
proc save_stage {} {
    write_db $::results/$::env(STAGE).odb
    write_def $::results/$::env(STAGE).def
}
