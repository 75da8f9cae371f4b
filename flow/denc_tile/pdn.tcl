source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# SUPPLIES

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# M6 straps keep out of the top's bands. A VDD and VSS pair sits in the middle of each gap
# between two bands, each strap a sixth of the band pitch from the nearer band.

set band_pitch [expr {$die_height / $top_band_count}]
set m6_offset [expr {$band_pitch * 5 / 6 - $m6_strap_width / 2 - $core_bottom}]
set m6_spacing [expr {$band_pitch / 3 - $m6_strap_width}]

define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid tile -layer M6 -width $m6_strap_width -spacing $m6_spacing \
  -pitch $band_pitch -offset $m6_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

# The pairs leave the south margin without VDD, where the code registers draw the most current.
# One more VDD strap there mirrors the VSS strap in the north margin.
set south_offset [expr {$die_height - 2 * $core_bottom - $m6_offset - ($top_band_count - 1) * $band_pitch}]
add_pdn_stripe -grid tile -layer M6 -width $m6_strap_width -nets VDD -number_of_straps 1 \
  -pitch $band_pitch -offset $south_offset

pdngen

write_db $results/$stage.odb
write_def $results/$stage.def
