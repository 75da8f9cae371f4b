set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# TILE FLOORPLAN

# The tile's own database gives the outline, pins and grid. Before it exists, an outline of
# the planned 98 x 70 um is made from the tile's ports, with pins on the planned edges.
if {[info exists ::env(TILE_DB)]} {
    read_db $::env(TILE_DB)
} else {
    read_verilog $::env(TILE_PORTS)
    link_design denc_tile
    initialize_floorplan -die_area {0 0 98.010 69.930} -core_area {0 0 98.010 69.930} -site asap7sc7p5t
    source $platform/openRoad/make_tracks.tcl

    set north {dac_clk dac_rst_n feed_window* cfg_* ctl_* scan_*}
    set_io_pin_constraint -pin_names [get_ports $north] -region top:*
    set_io_pin_constraint -pin_names [get_ports code_out*] -region bottom:* -group -order
    set_io_pin_constraint -pin_names [get_ports {xw_code_out* xw_code_in*}] -region left:*
    set_io_pin_constraint -pin_names [get_ports {xe_code_out* xe_code_in*}] -region right:*
    place_pins -hor_layers M4 -ver_layers M5

    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    set_voltage_domain -power VDD -ground VSS
    define_pdn_grid -name tile -pins M6
    add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
    add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
    add_pdn_connect -grid tile -layers {M5 M6}
    pdngen
}

# ABSTRACT

set block [ord::get_db_block]
set outline [$block getDieArea]
puts [format "tile outline %.3f x %.3f um" \
    [ord::dbu_to_microns [$outline dx]] [ord::dbu_to_microns [$outline dy]]]
write_abstract_lef -bloat_occupied_layers $::env(TILE_LEF)

# M6 BANDS
# The tile keeps horizontal bands of M6 free for the top's buses, as obstructions of its own.
# The abstract blocks all of M6, so its M6 obstruction is cut into the strips between them.

set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
        lappend bands [list [$box yMin] [$box yMax]]
    }
}
set bands [lsort -integer -index 0 $bands]
if {[llength $bands]} {
    foreach swire [concat {*}[lmap net [$block getNets] { $net getSWires }]] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M6"} continue
            foreach band $bands {
                if {[$box yMin] < [lindex $band 1] && [$box yMax] > [lindex $band 0]} {
                    error "tile abstract: a supply strap of the tile lies in an M6 band"
                }
            }
        }
    }
    set width [ord::dbu_to_microns [$outline dx]]
    set strips {}
    set bottom 0
    foreach band $bands {
        lappend strips [format "     RECT  0 %.3f %.3f %.3f ;" [ord::dbu_to_microns $bottom] $width \
            [ord::dbu_to_microns [lindex $band 0]]]
        set bottom [lindex $band 1]
    }
    lappend strips [format "     RECT  0 %.3f %.3f %.3f ;" [ord::dbu_to_microns $bottom] $width \
        [ord::dbu_to_microns [$outline dy]]]
    set file [open $::env(TILE_LEF)]
    set text [read $file]
    close $file
    set pattern {(    LAYER M6 ;\n)     RECT [^\n]*\n}
    if {![regsub $pattern $text "\\1[join $strips \n]\n" text]} {
        error "tile abstract: no M6 obstruction to cut"
    }
    set file [open $::env(TILE_LEF) w]
    puts -nonewline $file $text
    close $file
    puts "tile abstract: M6 open in [llength $bands] bands"
}
