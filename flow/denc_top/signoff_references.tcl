# The port budgets count from the register that sign-off's timer took as nearest the mean in its
# run of the same mode and corner, as its timing record names it. The layout tool's copy of the
# SDC helper takes another register near the mean, and flat timing would take one among the
# tiles' registers too. The SDC is read as a copy with those registers named, which still
# sources the helper for the mean arrival that reports give.
proc read_sdc_with_signoff_references {sdc record copy} {
    set references {}
    set file [open $record]
    foreach line [split [read $file] "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "reference"} {
            dict set references [lindex $fields 1] [lindex $fields 2]
        }
    }
    close $file

    set file [open $sdc]
    set text [read $file]
    close $file
    set resolved ""
    foreach line [split [string trimright $text] "\n"] {
        while {[regexp {\[at_mean_arrival (\w+)\]} $line -> clock]} {
            if {![dict exists $references $clock]} {
                error "no reference register of $clock in $record"
            }
            set value "\[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]"
            set line [string map [list "\[at_mean_arrival $clock\]" $value] $line]
        }
        append resolved $line "\n"
    }
    set file [open $copy w]
    puts -nonewline $file $resolved
    close $file
    read_sdc $copy
    puts "Reference registers of sign-off's run: $references"
}
