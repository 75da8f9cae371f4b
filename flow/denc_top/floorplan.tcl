source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set tile_master [$db findMaster denc_tile]
set sram_master [$db findMaster fakeregfile_128x64]
proc um {dbu} { ord::dbu_to_microns $dbu }

# TILES IN CODE ORDER

# Tile t drives code_out[308t +: 308], so its place in the row follows from the port that its
# code_out[0] pin reaches.
set tiles {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile_master} continue
    set port [lindex [[[$inst findITerm {code_out[0]}] getNet] getBTerms] 0]
    if {$port eq "" || ![regexp {^code_out\[(\d+)\]$} [$port getName] -> bit] || $bit % 308} {
        error "tile [$inst getName] does not drive a code_out word directly"
    }
    dict set tiles [expr {$bit / 308}] $inst
}
if {[lsort -integer [dict keys $tiles]] ne {0 1 2 3 4 5 6 7}} {
    error "expected tiles 0 to 7, found [lsort -integer [dict keys $tiles]]"
}

# SRAM PAIRS

set srams {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} continue
    if {![regexp {chan\\?\[(\d)\\?\].*sram_(west|east)} [$inst getName] -> channel side]} {
        error "SRAM [$inst getName] belongs to no channel"
    }
    dict set srams $channel $side $inst
}
if {[dict size $srams] != 4} {
    error "expected four SRAM pairs, found [dict size $srams]"
}

# SIZES

set site_width 0.054
set row_height 0.270
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set channel 10.0                                         ;# between tiles and at both ends
set halo_x [expr {$channel / 2}]
set halo_y [expr {4 * $row_height}]
set strip_height [expr {20 * $row_height}]              ;# code_out buffers under the row
set feeder_gap 30.0                                      ;# between the SRAMs of a pair
set input_room 10.0                                      ;# input registers above the SRAMs
set utilization 0.52
# The code_out pins line the south edge on M5 and keep the grid's M5 straps off its lowest half
# micron, so a rail on the die's edge would meet the grid only in the channels between tiles
# (3.8% of drop there at sign-off). The core starts two rows up, where the first rail is VSS and
# every strap reaches it.
set south_margin [expr {2 * $row_height}]

# OUTLINE
# The core's width follows from the row of tiles. Its height takes the tiles, SRAMs, cells and
# spare clusters at the planned utilization, in whole rows, and no less than the north strip
# needs for an SRAM with its halos and the input registers. The speed grade of 1.25 GHz derives
# it again from its own netlist until its RTL freeze fixes it.
set tile_area [expr {8 * $tile_width * $tile_height}]
set sram_area [expr {8 * $sram_width * $sram_height}]
set spare_area [spare_plan_area $spare_clusters $spare_cluster_cells]
set width [expr {8 * $tile_width + 9 * $channel}]
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set row_top [expr {$south_margin + $strip_height + $halo_y + $tile_height}]
set least_height [expr {$row_top - $south_margin + 3 * $halo_y + $sram_height + $input_room}]
set planned_area [expr {($tile_area + $sram_area + $cell_area + $spare_area) / $utilization}]
set core_rows [expr {int(ceil(max($planned_area / $width, $least_height) / $row_height))}]
set height [expr {$core_rows * $row_height}]
set core_area [expr {$width * $height}]
set core_top [expr {$south_margin + $height}]

set fixed_area [expr {$tile_area + $sram_area}]
set cell_utilization [expr {($fixed_area + $cell_area) / $core_area}]
set spare_utilization [expr {($fixed_area + $cell_area + $spare_area) / $core_area}]

puts [format "tiles       8 x %.3f x %.3f um = %.0f um2" $tile_width $tile_height $tile_area]
puts [format "SRAMs       8 x %.3f x %.3f um = %.0f um2" $sram_width $sram_height $sram_area]
puts [format "top cells   %.0f um2, spare cells %.1f um2 in %d clusters" $cell_area $spare_area $spare_clusters]
puts [format "core        %.3f x %.3f um = %.0f um2 (%d rows), row of 8 tiles and 9 channels" \
    $width $height $core_area $core_rows]
puts [format "utilization %.2f%% without spare cells, %.2f%% with them (planned %.0f%%)" \
    [expr {100 * $cell_utilization}] [expr {100 * $spare_utilization}] [expr {100 * $utilization}]]
puts [format "die         %.3f x %.3f um = %.0f um2, with %.2f um below the core" $width $core_top \
    [expr {$width * $core_top}] $south_margin]

initialize_floorplan -die_area [list 0 0 $width $core_top] \
    -core_area [list 0 $south_margin $width $core_top] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# TILE ROW

set tile_y [expr {$south_margin + $strip_height + $halo_y}]
dict for {tile inst} $tiles {
    set x [expr {$channel + $tile * ($tile_width + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $tile_y] -orientation R0
}

# SRAM PAIRS

# The west SRAM is mirrored so that both pin edges face the feeder between them.
set north_bottom [expr {$row_top + $halo_y}]
set sram_y [expr {$north_bottom + floor(($core_top - $north_bottom - $sram_height) / 2 / $row_height) * $row_height}]
set pair_centers {}
dict for {channel_index pair} $srams {
    set west_tile [dict get $tiles [expr {2 * $channel_index}]]
    set center [expr {[um [[$west_tile getBBox] xMax]] + $channel / 2}]
    dict set pair_centers $channel_index $center
    place_macro -macro_name [[dict get $pair west] getName] \
        -location [list [expr {$center - $feeder_gap / 2 - $sram_width}] $sram_y] -orientation MY
    place_macro -macro_name [[dict get $pair east] getName] \
        -location [list [expr {$center + $feeder_gap / 2}] $sram_y] -orientation R0
}

# The router reaches an SRAM's pins from the first M5 track outside their edge. place_macro
# leaves the east SRAM's pin edge 8 nm beyond such a track, but the mirrored west one's on a
# track, where vias land on the pins and break spacing to the SRAM's supply bars. The west
# SRAM is moved so that the nearest track lies 8 nm outside its pin edge.
set dbu [$block getDbUnitsPerMicron]
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
dict for {channel_index pair} $srams {
    set east_x [[[dict get $pair east] getBBox] xMin]
    set gap [expr {($east_x - $m5_origin) % $m5_step}]
    set west [dict get $pair west]
    set edge [[$west getBBox] xMax]
    set track [expr {$m5_origin + (($edge - $m5_origin) / $m5_step) * $m5_step}]
    set shift [expr {$track - $gap - $edge}]
    lassign [$west getLocation] x y
    set status [$west getPlacementStatus]
    $west setPlacementStatus PLACED
    $west setLocation [expr {$x + $shift}] $y
    $west setPlacementStatus $status
    puts [format "SRAM %s moved by %.3f um, pin edge %.3f um inside an M5 track" \
        [$west getName] [expr {double($shift) / $dbu}] [expr {double($gap) / $dbu}]]
}

# The router may still drop a via to M5 just behind a pin, inside the SRAM, where its M4 patch
# meets the SRAM's supply bars. A strip of M5 behind the pins is kept free of wires.
set m5 [[ord::get_db_tech] findLayer M5]
set pin_depth [expr {round(0.024 * $dbu)}]
set strip_depth [expr {round(0.3 * $dbu)}]
foreach inst [dict values [join [dict values $srams]]] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set inner [expr {[$box xMax] - $pin_depth}]
        odb::dbObstruction_create $block $m5 [expr {$inner - $strip_depth}] [$box yMin] $inner [$box yMax]
    } else {
        set inner [expr {[$box xMin] + $pin_depth}]
        odb::dbObstruction_create $block $m5 $inner [$box yMin] [expr {$inner + $strip_depth}] [$box yMax]
    }
}

# ROWS AND TAPS

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y

# CODE PINS

# Each code_out port sits on the south edge straight under the tile pin that drives it.
dict for {tile inst} $tiles {
    for {set bit 0} {$bit < 308} {incr bit} {
        set box [[$inst findITerm "code_out\[$bit\]"] getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        place_pin -pin_name "code_out\[[expr {308 * $tile + $bit}]\]" -layer M5 \
            -location [list $x 0] -force_to_die_boundary
    }
}

# OTHER PINS

place_pin -pin_name dac_clk -layer M5 -location [list [expr {$width / 2}] $core_top] -force_to_die_boundary

# The other pins take the I/O placer within regions: dac_rst_n within 20 um of the clock, each
# channel's smp_* within 60 um of its SRAM pair, APB and scan on the west edge.
set_io_pin_constraint -pin_names [get_ports dac_rst_n] \
    -region top:[expr {$width / 2 - 20}]-[expr {$width / 2 + 20}]

dict for {channel_index center} $pair_centers {
    set names [list "smp_valid\[$channel_index\]"]
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend names "smp_data\[[expr {128 * $channel_index + $bit}]\]"
    }
    set_io_pin_constraint -pin_names [get_ports $names] \
        -region top:[expr {$center - 60}]-[expr {$center + 60}]
}

set_io_pin_constraint -pin_names [get_ports {apb_* scan_*}] -region left:*

# Pins on the north edge keep clear of the M5 strap pairs of the power grid, which reach the
# die's edge and would crowd the wire into a pin beside them.
set strap_offset 2.0                                     ;# as in the power grid
set strap_pitch 10.8
set excluded {}
for {set x $strap_offset} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
    lappend excluded -exclude [format "top:%.3f-%.3f" [expr {$x - 0.3}] [expr {$x + 0.6}]]
}
place_pins -hor_layers M4 -ver_layers M5 {*}$excluded

save_stage
