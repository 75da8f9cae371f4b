# LIBRARIES

foreach lef $::env(POWER_LEF) {
    read_lef $lef
}
foreach liberty $::env(POWER_LIBERTY) {
    read_liberty $liberty
}

# DESIGN AND PARASITICS
# A routed design comes as netlists with one SPEF for each level, given as pairs of an
# instance path ("." for the top) and a file. A placed DEF alone gets parasitics estimated
# from the placement, which serves only to try the script before routing.

if {$::env(POWER_DEF) ne ""} {
    read_def $::env(POWER_DEF)
} else {
    foreach netlist $::env(POWER_VERILOG) {
        read_verilog $netlist
    }
    # Linked with its hierarchy, so that each level's SPEF can be read into its instances.
    link_design -hier $::env(POWER_TOP)
}
read_sdc $::env(POWER_SDC)

if {$::env(POWER_SPEF) ne ""} {
    foreach {path spef} $::env(POWER_SPEF) {
        if {$path eq "."} {
            read_spef $spef
        } else {
            read_spef -path $path $spef
        }
    }
} elseif {$::env(POWER_DEF) ne ""} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    error "power: a netlist needs its SPEF"
}
report_parasitic_annotation

# ACTIVITY

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6
