source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]

set results $::env(TILE_RESULTS)
set stage $::env(STAGE)

# LIBRARIES
# Setup and hold are repaired at SS and FF together from the clock tree on. The hold repair
# runs at FF alone, as sign-off times hold, so that the port budgets count from a register near
# the mean arrival at FF.

set stage_corners [expr {[info exists ::env(TILE_STAGE_CORNERS)] ? $::env(TILE_STAGE_CORNERS) : "ss ff"}]
define_corners {*}$stage_corners
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach corner $stage_corners {
  foreach liberty $::env(LIB_FILES_[string toupper $corner]) {
    read_liberty -corner $corner $liberty
  }
}

# DESIGN

read_db $::env(PREVIOUS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Commands of the layout tool that OpenROAD lacks stand behind procedures in the file that
# LAYOUT_HOOKS names. Its repairs would also buffer long nets against crosstalk, which no limit
# asks for.
source $::env(LAYOUT_HOOKS)
flow_skip_noise_repair

# CONSTRAINTS
# Behind the tree the port budgets count from the mean arrival at the registers. The SDC holds
# the scan enable low in func, and the flow leaves it free, so that hold repair also covers the
# shift paths into SI.

proc read_tile_sdc {} {
  read_checked_sdc $::env(TILE_SDC)
  unset_case_analysis [get_ports scan_en]
}

# The port budgets count from the register nearest the mean clock arrival, which the SDC picks
# on the wires of the moment, so each stage reads it again once its wires are estimated or
# extracted.
proc read_constraints_on_wires {} {
  set ::clock_tree_built 1
  read_tile_sdc
}

# The timing graph is built ahead of the SDC. Its warnings on the FF library's XOR arcs (STA-1122)
# would otherwise read as names that the SDC does not match.
report_worst_slack -max

if {![info exists ideal_clocks]} {
  set ::clock_tree_built 1
}
read_tile_sdc
flow_power_test $::env(POWER_TEST_VCD) $power_test_scope
