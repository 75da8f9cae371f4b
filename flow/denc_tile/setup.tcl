set design denc_tile

# FLOORPLAN SETTINGS

set utilization 0.57              ;# placed cells over core, scan flops included
set aspect_ratio 1.4              ;# core width over height
set core_space 1.08               ;# four rows between core and die
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

set north_pins {feed_window[*] cfg_* ctl_* dac_clk dac_rst_n scan_*}
set south_pins {code_out[*]}
set west_pins {xw_*}
set east_pins {xe_*}
set north_south_pin_layer M5
set east_west_pin_layer M4

set min_routing_layer M2
set max_routing_layer M6

# The top routes its east-west buses over the tile in these M6 bands.
set top_band_layer M6
set top_band_count 5
set top_band_share [expr {1.0 / 3.0}]

# POWER GRID SETTINGS

set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.544

# PLACEMENT SETTINGS

set place_density 0.65
