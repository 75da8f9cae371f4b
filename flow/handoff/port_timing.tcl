set view $::env(PORT_VIEW)
set figures $::env(PORT_FIGURES)

# LIBRARIES AND DESIGN
# The kit's Liberty comes first in both views, since it sets the time unit to ps.

foreach liberty $::env(PORT_LIBERTY) {
    read_liberty $liberty
}

if {$view eq "flat"} {
    foreach netlist $::env(PORT_NETLISTS) {
        read_verilog $netlist
    }
    link_design denc_top
} else {
    # The model is placed alone in a wrapper with the top's own ports.
    set file [open $::env(PORT_TOP_NETLIST)]
    set declarations {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction width name]} {
            lappend declarations $direction $width $name
        } elseif {[llength $declarations]} {
            break
        }
    }
    close $file
    set names [lmap {direction width name} $declarations { set name }]
    set wrapper [file rootname $figures]_wrapper.v
    set file [open $wrapper w]
    puts $file "module denc_top_view ([join $names {, }]);"
    foreach {direction width name} $declarations {
        puts $file " $direction $width$name;"
    }
    puts $file " denc_top u_view ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
    puts $file endmodule
    close $file
    read_verilog $wrapper
    link_design denc_top_view
}

# CONSTRAINTS
# Those that the model was written from. Port delays and uncertainty are taken off, so that the
# slack at a port gives its check or delay against the clock pin.

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
unset_clock_uncertainty [all_clocks]
foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
}

# PARASITICS
# The top's own, then the tile's at each copy. Every net with a load must be annotated.

if {$view eq "flat"} {
    read_spef $::env(PORT_TOP_SPEF)
    set tiles [get_cells -filter "ref_name == denc_tile" *]
    if {[llength $tiles] != 8} {
        error "port timing: [llength $tiles] tiles linked, not 8"
    }
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(PORT_TILE_SPEF)
    }

    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set bare 0
    set listed 0
    foreach line [split $annotation "\n"] {
        if {[regexp {unannotated drivers} $line]} {
            set listed [expr {![regexp {partially} $line]}]
            continue
        }
        set name [string trim $line]
        if {!$listed || $name eq ""} continue
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr bare
        }
    }
    if {$bare || ![regexp {Found 0 partially unannotated} $annotation]} {
        error "port timing: $bare loaded nets without parasitics, or nets only partly annotated"
    }
}

# PORT GROUPS

set sample_inputs [get_ports {smp_data* smp_valid*}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set code_outputs [get_ports code_out*]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
foreach clock {dac_clk apb_clk} {
    set period($clock) [get_property [get_clocks $clock] period]
}

set out [open $figures w]

# A port without a constrained path has an unbounded slack and gets no figure.
proc record {group port kind clock value} {
    if {abs($value) < 1e6} {
        puts $::out [format "%s %s %s %s %.2f" $group [get_full_name $port] $kind $clock $value]
    }
}

# SETUP AND HOLD OF INPUTS

set_input_delay 0 -clock dac_clk $sample_inputs
set_input_delay 0 -clock apb_clk $apb_inputs
foreach {group ports clock} [list smp $sample_inputs dac_clk apb_in $apb_inputs apb_clk] {
    foreach port $ports {
        foreach edge {rise fall} {
            record $group $port setup_$edge $clock [expr {$period($clock) - [get_property $port slack_max_$edge]}]
            record $group $port hold_$edge $clock [expr {-[get_property $port slack_min_$edge]}]
        }
    }
}

# CLOCK TO OUTPUT

unset_input_delay -clock dac_clk $sample_inputs
unset_input_delay -clock apb_clk $apb_inputs
set_output_delay 0 -clock dac_clk $code_outputs
set_output_delay 0 -clock apb_clk $apb_outputs
foreach {group ports clock} [list code $code_outputs dac_clk apb_out $apb_outputs apb_clk] {
    foreach port $ports {
        foreach edge {rise fall} {
            record $group $port clock_max_$edge $clock [expr {$period($clock) - [get_property $port slack_max_$edge]}]
            record $group $port clock_min_$edge $clock [get_property $port slack_min_$edge]
        }
    }
}

# APB INPUTS TO OUTPUTS

set_input_delay 0 -clock apb_clk $apb_inputs
foreach port $apb_outputs {
    set late [find_timing_paths -from $apb_inputs -to $port -path_delay max]
    if {[llength $late]} {
        record apb_through $port through_max apb_clk [expr {$period(apb_clk) - [get_property $late slack]}]
    }
    set early [find_timing_paths -from $apb_inputs -to $port -path_delay min]
    if {[llength $early]} {
        record apb_through $port through_min apb_clk [get_property $early slack]
    }
}

# CLOCK INSERTION
# Earliest and latest arrival at the registers, in the model from its clock tree tables. Those
# hold no derate, so the flat arrivals are taken without one too.

unset_timing_derate
foreach clock {dac_clk apb_clk} {
    if {$view eq "flat"} {
        with_output_to_variable latency { report_clock_latency -clock $clock -digits 3 }
    } else {
        with_output_to_variable latency { report_clock_latency -clock $clock -include_internal_latency -digits 3 }
    }
    foreach edge {rise fall} {
        if {![regexp "$edge -> $edge.*?\n\\s*(\[-\\d.\]+)\\s+(\[-\\d.\]+) latency" $latency -> early late]} {
            error "port timing: no $edge latency of $clock in\n$latency"
        }
        record clock [get_ports $clock] insertion_min_$edge $clock $early
        record clock [get_ports $clock] insertion_max_$edge $clock $late
    }
}

close $out
puts "Port timing of the $view view in $figures"
