# LIBRARIES AND LAYOUT

read_lef $::env(TECH_LEF)
foreach lef $::env(HANDOFF_LEF) {
    read_lef $lef
}
foreach liberty $::env(HANDOFF_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(HANDOFF_DB)

# PARASITICS
# Sign-off's extraction at the corner of the Liberty, read before the constraints, so that each
# reference register is picked on the wires that sign-off times. Without it at_mean_arrival still
# picks a register, with no warning, on the layout tool's own view of the clock tree.

set spef $::env(HANDOFF_SPEF)
read_spef $spef

# A driver with no load has no wire and is let pass. An output port counts as a load.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "handoff: cannot read the annotation report:\n$annotation"
}
set bare {}
set listed 0
foreach line [split $annotation "\n"] {
    if {[regexp {unannotated drivers} $line]} {
        set listed [expr {![regexp {partially} $line]}]
        continue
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
    if {$net in {"" NULL}} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    error "handoff: [llength $bare] loaded nets without parasitics in $spef, such as [lrange $bare 0 4]"
}
if {![regexp {Found 0 partially unannotated} $annotation]} {
    error "handoff: nets only partly annotated by $spef"
}
puts "every loaded net is annotated by $spef"

# CONSTRAINTS OF ONE MODE
# Read with the clock tree built, as sign-off reads them, so that every port budget counts from
# the register nearest the mean clock arrival.

set mode $::env(HANDOFF_MODE)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# RESOLVED COPY
# The same text with the mode set and each at_mean_arrival call replaced by the register that
# it chooses here, so that the copy needs neither the mode variable nor the sign-off command's
# helper. The timer's own write_sdc is not used, since it drops the case analysis.

set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file

# Picked at one corner, a register near the mean there was 5.3 ps from sign-off's mean at FF on
# the 0.8 ns top. The register is taken instead from sign-off's own records of every corner, as
# the one whose largest distance from each corner's mean clock arrival is least.
proc reference_register {clock} {
    set means {}
    set arrivals {}
    foreach record $::env(HANDOFF_RECORDS) {
        set sinks {}
        set file [open $record]
        foreach line [split [read $file] "\n"] {
            set fields [split $line "\t"]
            if {[lindex $fields 0] eq "sink" && [llength $fields] == 4 && [lindex $fields 1] eq $clock} {
                dict set sinks [lindex $fields 2] [lindex $fields 3]
            }
        }
        close $file
        if {![dict size $sinks]} {
            error "handoff: no clock arrivals of $clock in $record"
        }
        set total 0.0
        dict for {pin arrival} $sinks {
            set total [expr {$total + $arrival}]
        }
        lappend means [expr {$total / [dict size $sinks]}]
        lappend arrivals $sinks
    }
    set best ""
    set best_distance 1e9
    dict for {pin arrival} [lindex $arrivals 0] {
        set distance 0.0
        foreach mean $means sinks $arrivals {
            if {![dict exists $sinks $pin]} {
                set distance 1e9
                break
            }
            set distance [expr {max($distance, abs([dict get $sinks $pin] - $mean))}]
        }
        if {$distance < $best_distance} {
            set best $pin
            set best_distance $distance
        }
    }
    if {$best eq "" || [get_pins -quiet $best] eq ""} {
        error "handoff: no reference register for $clock"
    }
    puts [format "%s: %s lies within %.1f ps of the mean at every corner" $clock $best [expr {$best_distance * 1000}]]
    return $best
}

set resolved "set ::SIGNOFF_MODE $mode\n"
foreach line [split [string trimright $text] "\n"] {
    if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} continue
    while {[regexp {\[at_mean_arrival (\w+)\]} $line -> clock]} {
        set pin [reference_register $clock]
        set value "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
        set line [string map [list "\[at_mean_arrival $clock\]" $value] $line]
        puts "$clock counts from $pin"
    }
    append resolved $line "\n"
}

set file [open $::env(HANDOFF_RESOLVED_SDC) w]
puts -nonewline $file $resolved
close $file
