# LIBRARIES

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
read_lef $::env(TOP_TILE_LEF)
foreach liberty $::env(TOP_LIBERTY) {
    read_liberty $liberty
}

# DESIGN

read_db $::env(PREVIOUS)

# PARASITICS AND CONSTRAINTS
# Read in the order of sign-off's own timing. The SPEF comes before the SDC, whose port budgets
# count from the mean clock arrival on these wires, and again after it, since the timer keeps
# the reduced nets of the first read once the SDC has asked for an arrival.

read_spef $::env(SIGNOFF_SPEF)
set ::clock_tree_built 1

source [file join [file dirname [info script]] signoff_references.tcl]
read_sdc_with_signoff_references $::env(TOP_SDC) $::env(SIGNOFF_TIMING) $::env(SIGNOFF_REFERENCE_SDC)

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
source [file join [file dirname [info script]] output_hold.tcl]
count_output_hold_from_early_arrival
read_spef $::env(SIGNOFF_SPEF)

# Every net with a load must be annotated. A driver with no load has no wire, so it is let pass.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
set listed 0
foreach line [split $annotation "\n"] {
    if {[regexp {unannotated drivers} $line]} {
        set listed 1
        continue
    }
    if {[regexp {partially unannotated} $line]} {
        set listed 0
    }
    set name [string trim $line]
    if {!$listed || $name eq ""} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        lappend bare $name
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    error "[llength $bare] loaded nets without parasitics in $::env(SIGNOFF_SPEF), such as [lrange $bare 0 4]"
}
if {![regexp {Found 0 partially unannotated} $annotation]} {
    error "nets only partly annotated by $::env(SIGNOFF_SPEF)"
}
