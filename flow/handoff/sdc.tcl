# LIBRARIES AND LAYOUT

read_lef $::env(TECH_LEF)
foreach lef $::env(HANDOFF_LEF) {
    read_lef $lef
}
foreach liberty $::env(HANDOFF_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(HANDOFF_DB)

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

set resolved "set ::SIGNOFF_MODE $mode\n"
foreach line [split [string trimright $text] "\n"] {
    if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} continue
    while {[regexp {\[at_mean_arrival (\w+)\]} $line -> clock]} {
        set arrival [at_mean_arrival $clock]
        if {[llength $arrival] != 4} {
            error "handoff: no reference register for $clock"
        }
        set pin [get_full_name [lindex $arrival 3]]
        set value "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
        set line [string map [list "\[at_mean_arrival $clock\]" $value] $line]
        puts "$clock counts from $pin"
    }
    append resolved $line "\n"
}

set file [open $::env(HANDOFF_RESOLVED_SDC) w]
puts -nonewline $file $resolved
close $file
