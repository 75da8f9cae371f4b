source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ABSTRACT
# Every layer that the tile routes on is blocked over the die. On M6 the abstract then leaves
# the bands free, since the top routes its buses there.

write_abstract_lef -bloat_occupied_layers $::env(TILE_LEF)

set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $top_band_layer} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
if {[llength $bands] != $top_band_count} {
  error "abstract: [llength $bands] $top_band_layer bands, $top_band_count wanted"
}

set right [format %.6g [expr {double([$die xMax]) / $dbu}]]
set rectangles {}
set bottom [$die yMin]
foreach band $bands {
  lassign $band band_bottom band_top
  lappend rectangles [format "     RECT  0 %.6g %s %.6g ;" [expr {double($bottom) / $dbu}] $right \
    [expr {double($band_bottom) / $dbu}]]
  set bottom $band_top
}
lappend rectangles [format "     RECT  0 %.6g %s %.6g ;" [expr {double($bottom) / $dbu}] $right \
  [expr {double([$die yMax]) / $dbu}]]

set file [open $::env(TILE_LEF)]
set text [read $file]
close $file
set whole "    LAYER $top_band_layer ;\n     RECT  0 0 \\S+ \\S+ ;\n"
if {![regexp -indices -- $whole $text at]} {
  error "abstract: no whole $top_band_layer obstruction to cut the bands from"
}
set text [string replace $text {*}$at "    LAYER $top_band_layer ;\n[join $rectangles \n]\n"]
set file [open $::env(TILE_LEF) w]
puts -nonewline $file $text
close $file
puts "Abstract: $top_band_layer blocked outside its [llength $bands] bands"

# SUPPLY PINS

foreach supply {VDD VSS} {
  if {![regexp "PIN $supply\\M.*?END $supply" $text pin]} {
    error "abstract: no pin $supply"
  }
  set layers [lsort -unique [regexp -all -inline {LAYER \w+} $pin]]
  if {$layers ne [list "LAYER M6"]} {
    error "abstract: pin $supply is on $layers, not on M6 alone"
  }
  puts "Check: pin $supply is on M6 alone"
}
