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

# FROZEN OUTLINE
# The core's width follows from the row of tiles. Its height is fixed at the RTL freeze of the
# 1.25 GHz grade, as its first full pass derived it from the tiles, SRAMs, cells and spare
# clusters at 52%. The floorplan stops when the cells would need more than a point over the
# planned utilization, rather than grow.
set core_rows 482

set tile_area [expr {8 * $tile_width * $tile_height}]
set sram_area [expr {8 * $sram_width * $sram_height}]
set spare_area [spare_plan_area $spare_clusters $spare_cluster_cells]
set width [expr {8 * $tile_width + 9 * $channel}]
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set row_top [expr {$south_margin + $strip_height + $halo_y + $tile_height}]
set least_height [expr {$row_top - $south_margin + 3 * $halo_y + $sram_height + $input_room}]
set height [expr {$core_rows * $row_height}]
set core_area [expr {$width * $height}]
if {$height < $least_height} {
    error [format "the frozen core is %.3f um tall, under the %.3f um that the north strip needs" $height $least_height]
}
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
if {$spare_utilization > $utilization + 0.01} {
    error [format "the cells need %.2f%% of the frozen core, over a point above the planned %.0f%%" \
        [expr {100 * $spare_utilization}] [expr {100 * $utilization}]]
}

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

# The first full pass of the 1.25 GHz grade placed the other pins with the I/O placer:
# dac_rst_n within 20 um of the clock, each channel's smp_* within 60 um of its SRAM pair, APB
# and scan on the west edge, and the north pins clear of the M5 strap pairs of the grid. From
# the RTL freeze they keep those places, so that the abstract stays that of the freeze however
# the netlist behind the pins changes.
set table [open [file join [file dirname [info script]] pins_2_0.txt]]
set placed {}
foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    if {[llength $line] != 6} {
        error "pin table: cannot read '$line'"
    }
    lassign $line name layer x y pin_width pin_height
    if {[get_ports -quiet $name] eq ""} {
        error "pin table: $name is no port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_width $pin_height]
    lappend placed $name
}
close $table

set unplaced {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] ne "SIGNAL" || [regexp {^code_out\[|^dac_clk$} $name]} continue
    if {[lsearch -exact $placed $name] < 0} {
        lappend unplaced $name
    }
}
if {[llength $unplaced]} {
    error "pin table: [llength $unplaced] ports have no place, such as [lindex $unplaced 0]"
}
puts "pins        [llength $placed] placed as at the RTL freeze"

save_stage
