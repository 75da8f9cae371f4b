# LIBRARIES

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
read_lef $::env(TOP_TILE_LEF)
foreach liberty $::env(TOP_LIBERTY) {
    read_liberty $liberty
}

# DESIGN

read_db $::env(PREVIOUS)

# PARASITICS AND CONSTRAINTS
# Read in the order of sign-off's own timing. The SPEF comes before the SDC, whose port budgets
# count from the mean clock arrival on these wires, and again after it, since the timer keeps
# the reduced nets of the first read once the SDC has asked for an arrival.

read_spef $::env(SIGNOFF_SPEF)
set ::clock_tree_built 1

# The port budgets count from the register that sign-off's timer took as nearest the mean in its
# run of this mode and corner, as its timing record names it. The layout tool's copy of the SDC
# helper takes another register near the mean, and so another clock reconvergence credit on the
# code_out paths (up to 10 ps by tile). The SDC is read as a copy with those registers named,
# which still sources the helper for the mean arrival that the reports give.

set references {}
set record [open $::env(SIGNOFF_TIMING)]
foreach line [split [read $record] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "reference"} {
        dict set references [lindex $fields 1] [lindex $fields 2]
    }
}
close $record
set file [open $::env(TOP_SDC)]
set text [read $file]
close $file
set resolved ""
foreach line [split [string trimright $text] "\n"] {
    while {[regexp {\[at_mean_arrival (\w+)\]} $line -> clock]} {
        if {![dict exists $references $clock]} {
            error "no reference register of $clock in $::env(SIGNOFF_TIMING)"
        }
        set value "\[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]"
        set line [string map [list "\[at_mean_arrival $clock\]" $value] $line]
    }
    append resolved $line "\n"
}
set file [open $::env(SIGNOFF_REFERENCE_SDC) w]
puts -nonewline $file $resolved
close $file
read_sdc $::env(SIGNOFF_REFERENCE_SDC)
puts "Reference registers of sign-off's run: $references"

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SIGNOFF_SPEF)

# Every net with a load must be annotated. A driver with no load has no wire, so it is let pass.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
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
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        lappend bare $name
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    error "[llength $bare] loaded nets without parasitics in $::env(SIGNOFF_SPEF), such as [lrange $bare 0 4]"
}
if {![regexp {Found 0 partially unannotated} $annotation]} {
    error "nets only partly annotated by $::env(SIGNOFF_SPEF)"
}
