source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]

set results $::env(TILE_RESULTS)
set stage $::env(STAGE)

# LIBRARIES

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach liberty $::env(LIB_FILES) {
  read_liberty $liberty
}

# DESIGN

set previous $::env(PREVIOUS)
if {[file extension $previous] eq ".v"} {
  read_verilog $previous
  link_design $design
} else {
  read_db $previous
}

read_checked_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# Routing layers need tracks, which the floorplan stage makes first.
if {[file extension $previous] ne ".v"} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
}
