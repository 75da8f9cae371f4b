source [file join [file dirname [info script]] setup.tcl]

# SUPPLIES

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID

# Rails reach M5 and M6 as in the kit's grid, and a mesh on M8 and M9 carries the supply over
# the tile row. M7 straps join the two and land on the tiles' M6 pins.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
# M7 and M8 have 0.4 ohm a square, and the tiles draw 10 mW each through M7 onto their M6 pins.
# At a pitch of 21.6 um the drop reached 3.2% at the tiles' pins, so both are four and two
# times as dense.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 4.0
# At 1.25 GHz the drop scales from 1.56% to about 2.3% of VDD, over the 2% of the top, so the M8
# and M9 straps, which carry no signal wires in the top, are denser than at 1.0 GHz (10.8 and
# 43.2 um): the current reaches the tiles' M7 straps over shorter runs of M8 and M9.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 8.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between these straps break the cut spacing of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES

define_pdn_grid -macro -cells denc_tile -name tile
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# SRAMS

# M5 straps cross the supply bars on M4 that span each SRAM.
define_pdn_grid -macro -cells fakeregfile_128x64 -name sram -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
