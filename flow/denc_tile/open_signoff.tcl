source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]

set corner $::env(CORNER)

# LIBRARIES AND DESIGN
# One corner a session, or every view gets the slow corner's clock to output.

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach liberty $::env(LIB_FILES) {
  read_liberty $liberty
}
read_db $::env(PREVIOUS)
source $::env(PLATFORM_DIR)/setRC.tcl

# The FF library's missing XOR arcs warn (STA-1122) when the graph is built, which is done here
# so that they do not count against the constraints.
report_worst_slack -max

# PARASITICS
# The wires are sign-off's, as the top's users get them in the tile's SPEF. They are read before
# the SDC, whose port budgets count from the mean clock arrival on these wires.

set spef $::env(TILE_VIEW_SPEF)
if {![file isfile $spef]} {
  error "no sign-off parasitics at $spef"
}
read_spef $spef

# ANNOTATION CHECK
# Done ahead of the SDC, whose clock arrival would otherwise warn of the bare nets and fail as a
# constraint fault. A driver with no load has no wire, so it is let pass. An output port counts
# as a load, since the clock to output arcs are timed through its net.

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "cannot read the annotation report:\n$annotation"
}
set bare {}
set seen 0
set listed 0
foreach line [split $annotation "\n"] {
  if {[regexp {Found \d+ unannotated drivers} $line]} {
    set listed 1
    continue
  }
  if {[regexp {partially unannotated} $line]} {
    set listed 0
  }
  set name [string trim $line]
  if {!$listed || $name eq ""} continue
  incr seen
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
if {$seen != $unannotated} {
  error "the annotation report counts $unannotated unannotated drivers and lists $seen"
}
if {[llength $bare]} {
  error "[llength $bare] loaded nets without parasitics in $spef, such as [lrange $bare 0 4]"
}
if {![regexp {Found 0 partially unannotated} $annotation]} {
  error "nets only partly annotated by $spef"
}
puts "Check: every loaded net is annotated by $spef"

# CONSTRAINTS
# The SPEF is read again after the SDC, since the timer keeps the reduced nets of the first read
# once the SDC has asked for an arrival.

set ::clock_tree_built 1
read_checked_sdc $::env(TILE_SDC)
read_spef $spef
