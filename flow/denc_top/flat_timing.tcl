# LIBRARIES
# The tiles are read as their routed netlists, so the tile's timing view is not loaded.

foreach liberty $::env(FLAT_LIBERTY) {
    read_liberty $liberty
}

# DESIGN

foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design denc_top

# PARASITICS
# The top's own, then the tile's at each copy. Every net must be annotated.

read_spef $::env(FLAT_TOP_SPEF)
set tiles [get_cells -filter "ref_name == denc_tile" *]
if {[llength $tiles] != 8} {
    error "flat timing: [llength $tiles] tiles linked, not 8"
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# CONSTRAINTS
# The port budgets count from the top sign-off's reference registers, as the macro's own timing
# and its users do. With the helper, flat timing took a register nearest the mean of the tiles'
# registers as well, about 25 ps earlier at FF than the top's.

set ::SIGNOFF_MODE $::env(FLAT_MODE)
set ::clock_tree_built 1
source [file join [file dirname [info script]] signoff_references.tcl]
read_sdc_with_signoff_references $::env(FLAT_SDC) $::env(SIGNOFF_TIMING) $::env(SIGNOFF_REFERENCE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# Output hold budgets count from the reference register's early arrival, as sign-off's timer
# counts them. The layout tool's own reading took the late one and read code_out 23 to 31 ps
# worse.
source [file join [file dirname [info script]] output_hold.tcl]
count_output_hold_from_early_arrival
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation

# A driver whose net has no load has no wire either, so only nets with loads count.
set bare {}
set listed 0
foreach line [split $annotation "\n"] {
    if {[regexp {unannotated drivers} $line]} {
        set listed 1
        continue
    }
    if {[regexp {partially unannotated} $line]} {
        set listed 0
    }
    set name [string trim $line]
    if {!$listed || $name eq ""} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    error "flat timing: [llength $bare] loaded nets without parasitics, such as [lrange $bare 0 4]"
}
if {![regexp {Found 0 partially unannotated} $annotation]} {
    error "flat timing: nets only partly annotated"
}

# PATHS ACROSS THE BOUNDARY

set report $::env(FLAT_REPORT)
set file [open $report w]
close $file
proc section {title args} {
    set file [open $::report a]
    puts $file "\n==== $title"
    close $file
    report_checks {*}$args -format full_clock_expanded -digits 1 -group_path_count 2 >> $::report
}
proc tile_pins {pattern} {
    get_pins -hierarchical "tiles*u_tile/$pattern"
}

section "exchange, setup" -path_delay max -through [tile_pins xe_code_out*] -through [tile_pins xw_code_in*]
section "exchange, hold" -path_delay min -through [tile_pins xe_code_out*] -through [tile_pins xw_code_in*]
section "exchange back, setup" -path_delay max -through [tile_pins xw_code_out*] -through [tile_pins xe_code_in*]
section "mute and mode into the tiles, setup" -path_delay max -through [tile_pins ctl_*]
section "mute and mode into the tiles, hold" -path_delay min -through [tile_pins ctl_*]
section "feed window, hold" -path_delay min -through [tile_pins feed_window*]
section "SRAM write, setup" -path_delay max -to [get_pins -hierarchical */w*_in*]
section "SRAM write, hold" -path_delay min -to [get_pins -hierarchical */w*_in*]
section "SRAM read, setup" -path_delay max -through [get_pins -hierarchical */rdata_out*]
section "SRAM read, hold" -path_delay min -through [get_pins -hierarchical */rdata_out*]
section "whole design, setup" -path_delay max -sort_by_slack
section "whole design, hold" -path_delay min -sort_by_slack

# HOLD INSIDE EACH TILE
# The tile's own sign-off times these paths alone, so the difference shows what the top's clock
# takes from the tile's hold margin.

set file [open $report a]
puts $file "\n==== hold inside each tile"
set tile_registers {}
foreach cell [all_registers -cells] {
    if {[regexp {^(tiles\[\d+\][^/]*)/} [get_full_name $cell] -> tile]} {
        dict lappend tile_registers $tile $cell
    }
}
if {[dict size $tile_registers] != 8} {
    error "flat timing: registers of [dict size $tile_registers] tiles found, not 8"
}
dict for {tile registers} $tile_registers {
    set path_end [lindex [find_timing_paths -path_delay min -from $registers -to $registers] 0]
    puts $file [format "%-18s %6.1f ps  %s" $tile [get_property $path_end slack] \
        [get_full_name [get_property $path_end endpoint]]]
}
close $file

# VERDICT

# The sections list two paths of each path group, and the groups of the whole design differ by
# thousands of ps in shift, so the verdict names the worst path over every group.
proc worst_path {delay} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    return [list [get_property $path slack] \
        "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"]
}
lassign [worst_path max] setup setup_path
lassign [worst_path min] hold hold_path
set verdict [format "flat %s at %s: setup %.1f ps (%s), hold %.1f ps (%s)" $::env(FLAT_MODE) \
    $::env(FLAT_CORNER) $setup $setup_path $hold $hold_path]
set file [open $report a]
puts $file "\n$verdict"
close $file
puts $verdict
if {$setup < 0 || $hold < 0} {
    error "flat timing: negative slack in $::env(FLAT_MODE) at $::env(FLAT_CORNER)"
}
