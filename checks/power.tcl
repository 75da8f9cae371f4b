# LIBRARIES

foreach liberty $::env(POWER_LIBERTY) {
    read_liberty $liberty
}

# DESIGN
# The netlists are linked from Liberty alone, without LEF, so that each tile stays an instance
# of its own. Each tile's SPEF is then read into its instance and joins the top's at the tile's
# pins, and every net crossing a tile's edge gets both of its parts.

foreach netlist $::env(POWER_VERILOG) {
    read_verilog $netlist
}
link_design $::env(POWER_TOP)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# PARASITICS

foreach spef [concat $::env(POWER_TOP_SPEF) $::env(POWER_TILE_SPEF)] {
    if {![file readable $spef]} {
        error "power: SPEF $spef is missing"
    }
}
read_spef $::env(POWER_TOP_SPEF)
set tiles [get_cells -quiet -filter "ref_name == $::env(POWER_TILE)" *]
if {[llength $tiles] != $::env(POWER_TILE_COUNT)} {
    error "power: [llength $tiles] tiles linked, not $::env(POWER_TILE_COUNT)"
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
}

# The report below cannot see a net that lacks only its part inside a tile, so each tile pin
# whose net reaches another pin is listed with that net, and both SPEF files are searched for
# the two parts.
foreach tile $tiles {
    regexp {\[(\d+)\]} [get_full_name $tile] -> index
    foreach pin [get_pins -quiet -of_objects $tile] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} continue
        puts "BOUNDARY $index [lindex [split [get_full_name $pin] /] end] [get_full_name $net]"
    }
}

# A driver whose net has no load has no wire either, so only nets with loads count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
set listed 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
        set listed 1
        continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
        set listed 0
        continue
    }
    set name [string trim $line]
    if {!$listed || $name eq ""} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend bare $name
    }
}
if {![info exists partial]} {
    error "power: no parasitic annotation report"
}
puts "PARASITICS loaded_unannotated [llength $bare] partial $partial"
foreach name [lrange $bare 0 9] {
    puts "UNANNOTATED $name"
}

# POWER BY LEVEL AND GROUP
# Groups as the power report forms them: an instance that drives a clock net is clock tree,
# then sequential cells, macros and the rest. Each instance counts with its own level, a tile
# by its index, so the sums must equal the report's groups. Every line is tagged with the span
# of the dump that gave the activity.

# CELL CLASSES
# Each instance also counts in one class, the first that it meets in this order: clock tree
# (gates and buffers), hold cells (by the repair's name, or a delay cell), flops, port buffers,
# the scan enable's buffer tree, buffers that repair added, and the datapath. The drive is the
# strength in the cell's name, and the threshold its suffix.

proc scan_enable_tree {} {
    set tree {}
    set nets [get_nets -quiet -of_objects [get_ports -quiet scan_en]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [get_cells -of_objects $pin]
            set name [get_full_name $inst]
            if {[get_property $inst is_hierarchical]} {
                lappend nets {*}[get_nets -quiet [get_full_name $pin]]
                continue
            }
            if {[dict exists $tree $name] || ![regexp {^(BUF|INV)} [get_property $inst ref_name]]} continue
            dict set tree $name 1
            lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
        }
    }
    return $tree
}
set scan_enable_cells [scan_enable_tree]
puts "SCAN_ENABLE_TREE [dict size $scan_enable_cells]"

proc cell_class {name reference group} {
    set leaf [lindex [split $name /] end]
    if {[string match spare_* $leaf]} { return spare }
    if {$group eq "clock"} {
        return [expr {[string match ICG* $reference] ? "clock_gate" : "clock_buffer"}]
    }
    if {$group eq "macro"} { return macro }
    if {[string match hold* $leaf] || [string match HB* $reference]} { return hold }
    if {$group eq "sequential"} { return flop }
    if {[regexp {^(input|output)\d+$|^scan_in_buffer|^eco_input} $leaf]} { return port_buffer }
    if {[dict exists $::scan_enable_cells $name]} { return scan_enable }
    if {[regexp {^(BUF|INV)} $reference] && [regexp {^(rebuffer|load_slew|split|wire|max_cap|max_length|fanout)} $leaf]} {
        return repair_buffer
    }
    if {[string match TIE* $reference]} { return tie }
    return datapath
}

proc cell_drive {reference} {
    if {[regexp {x(p?\d+(?:p\d+)?)f?_ASAP7_75t_(SL|L|R)$} $reference -> drive vt]} {
        return [list $drive $vt]
    }
    return {- -}
}

proc report_levels {span} {
    set scene [sta::cmd_scene]
    set pins 0
    array set origins {}
    array set sums {}
    array set classes {}
    foreach inst [sta::network_leaf_instances] {
        set cell [$inst liberty_cell]
        if {$cell eq "NULL"} continue
        set name [get_full_name $inst]
        set level top
        regexp {^tiles\\?\[(\d+)\\?\]} $name -> level
        set group combinational
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
            set group macro
        } elseif {[get_property $cell is_sequential]} {
            set group sequential
        }
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            incr pins
            set origin [lindex [get_property $pin activity] 2]
            if {![info exists origins($origin)]} {
                set origins($origin) 0
            }
            incr origins($origin)
            if {$group ne "macro" && [get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
                set group clock
            }
        }
        set power [sta::instance_power $inst $scene]
        foreach part {internal switching leakage total} value $power {
            set key $level,$group,$part
            if {![info exists sums($key)]} {
                set sums($key) 0.0
            }
            set sums($key) [expr {$sums($key) + $value}]
        }
        set reference [$cell name]
        set key [join [list $level [cell_class $name $reference $group] {*}[cell_drive $reference]] ,]
        if {![info exists classes($key)]} {
            set classes($key) {0 0.0 0.0 0.0 0.0}
        }
        set classes($key) [lmap old $classes($key) new [list 1 {*}$power] { expr {$old + $new} }]
    }
    foreach origin [lsort [array names origins]] {
        puts "ACTIVITY $span $origin $origins($origin)"
    }
    puts "ACTIVITY $span pins $pins"

    foreach key [lsort [array names sums]] {
        puts "POWER $span [join [split $key ,] { }] $sums($key)"
    }
    foreach key [lsort [array names classes]] {
        puts "CLASS $span [join [split $key ,] { }] $classes($key)"
    }

    # The report's own groups, total, sequential, combinational, clock, macro and pad, each as
    # internal, switching, leakage and total.
    puts "REPORT $span [sta::design_power $scene]"
}

# WHOLE RUN

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_levels whole

# STEADY WINDOW
# The bounds are in the dump's own time steps. Changes stamped at the first bound count as
# the window's, and the values just before it are the window's initial values.

lassign $::env(POWER_WINDOW) first last begin end
if {![string is integer -strict $begin] || ![string is integer -strict $end] || $begin >= $end} {
    error "power: no window in '$::env(POWER_WINDOW)'"
}
puts "WINDOW $first $last $begin $end"
read_vcd -scope $::env(POWER_SCOPE) -begin_time $begin -end_time $end $::env(POWER_VCD)
report_levels window
