source [file join [file dirname [info script]] open_signoff.tcl]

set report $::env(HOLD_REPORT)
set block [ord::get_db_block]
set file [open $report w]
close $file
proc heading {title} {
  set file [open $::report a]
  puts $file "\n==== $title"
  close $file
}
proc line {text} {
  set file [open $::report a]
  puts $file $text
  close $file
  puts $text
}

# The shift paths are timed as in the flow, with the scan enable free.
unset_case_analysis [get_ports scan_en]

# CELLS BY ORIGIN

set origins {}
set hold_cells {}
set delay_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  set name [$inst getName]
  if {[string match TIE* [$master getName]]} {
    set origin tie
  } elseif {[regexp {^(hold|rebuffer|input|output|load_slew|split|clkbuf|scan_in_buffer)} $name -> origin]} {
  } else {
    set origin synthesis
  }
  dict incr origins $origin
  if {$origin eq "hold"} {
    lappend hold_cells $inst
  } elseif {[string match HB* [$master getName]]} {
    lappend delay_cells $inst
  }
}
heading "cells by origin"
foreach {origin count} [lsort -stride 2 -index 1 -integer -decreasing $origins] {
  line [format "%-18s %6d" $origin $count]
}
line [format "%-18s %6d" total [tcl::mathop::+ {*}[dict values $origins]]]

# HOLD CELLS BY THE PATHS THEY SERVE
# A cell takes the first class that its fan-in or fan-out meets, in the order below.

set class_order {
  "scan_in inputs" "exchange inputs" "feeder inputs" "control inputs" "code_out outputs"
  "exchange outputs" "scan shift (SI only)" "between registers"
}
proc path_class {inst} {
  set cell [sta::db_inst_to_sta $inst]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set starts [get_fanin -to $input -startpoints_only -flat]
  set ends [get_fanout -from $output -endpoints_only -flat]
  set start_ports [lmap pin $starts { if {![$pin is_top_level_port]} continue; get_full_name $pin }]
  set end_ports [lmap pin $ends { if {![$pin is_top_level_port]} continue; get_full_name $pin }]
  if {[lsearch -glob $start_ports scan_in*] >= 0} { return "scan_in inputs" }
  if {[lsearch -regexp $start_ports {^x[ew]_}] >= 0} { return "exchange inputs" }
  if {[lsearch -glob $start_ports feed_*] >= 0} { return "feeder inputs" }
  if {[llength $start_ports]} { return "control inputs" }
  if {[lsearch -glob $end_ports code_out*] >= 0} { return "code_out outputs" }
  if {[llength $end_ports]} { return "exchange outputs" }
  set scan_only 1
  foreach pin $ends {
    if {[get_property $pin lib_pin_name] ne "SI"} {
      set scan_only 0
    }
  }
  if {$scan_only} { return "scan shift (SI only)" }
  return "between registers"
}

set listing [open [file rootname $report].tsv w]
set classes {}
set sized {}
foreach kind {hold sized} cells [list $hold_cells $delay_cells] {
  foreach inst $cells {
    set class [path_class $inst]
    dict incr [expr {$kind eq "hold" ? "classes" : "sized"}] $class
    puts $listing [join [list $kind [$inst getName] [[$inst getMaster] getName] $class] "\t"]
  }
}
close $listing
proc count {counts class} {
  expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}
}
heading "hold cells by the paths they serve, with delay cells sized from other buffers"
line [format "%-22s %6s %6s" class hold sized]
foreach class $class_order {
  line [format "%-22s %6d %6d" $class [count $classes $class] [count $sized $class]]
}
line [format "%-22s %6d %6d" total [llength $hold_cells] [llength $delay_cells]]
set scan_class "scan shift (SI only)"
set scan_count [expr {[count $classes $scan_class] + [count $sized $scan_class]}]
set all_count [expr {[llength $hold_cells] + [llength $delay_cells]}]
line [format "hold and sized cells together: %d, of which scan shift %d and all other paths %d" \
  $all_count $scan_count [expr {$all_count - $scan_count}]]

# HOLD AT THIS CORNER

heading "worst hold slack at $corner (ps)"
foreach {title pins} [list \
  "all paths" {} \
  "into SI pins" [get_pins */SI] \
  "into D pins" [get_pins */D] \
  "output ports" [all_outputs]] {
  set to [expr {[llength $pins] ? [list -to $pins] : {}}]
  set path_end [lindex [find_timing_paths -path_delay min {*}$to] 0]
  line [format "%-22s %8.1f" $title [get_property $path_end slack]]
}
heading "worst hold paths at $corner"
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
