source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]

set results $::env(TILE_RESULTS)
set stage $::env(STAGE)

# LIBRARIES
# Setup and hold are repaired at SS and FF together from the clock tree on.

define_corners ss ff
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach liberty $::env(LIB_FILES_SS) {
  read_liberty -corner ss $liberty
}
foreach liberty $::env(LIB_FILES_FF) {
  read_liberty -corner ff $liberty
}

# DESIGN

read_db $::env(PREVIOUS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# CONSTRAINTS
# Behind the tree the port budgets count from the mean arrival at the registers. The SDC holds
# the scan enable low in func, and the flow leaves it free, so that hold repair also covers the
# shift paths into SI.

proc read_tile_sdc {} {
  read_checked_sdc $::env(TILE_SDC)
  unset_case_analysis [get_ports scan_en]
}

# The timing graph is built ahead of the SDC. Its warnings on the FF library's XOR arcs (STA-1122)
# would otherwise read as names that the SDC does not match.
report_worst_slack -max

if {![info exists ideal_clocks]} {
  set ::clock_tree_built 1
}
read_tile_sdc
