read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
read_lef $::env(TOP_TILE_LEF)
read_def $::env(DEF)

# NEW CELLS
# Every logic cell that the start database lacks: the edit's cells and the repairs' buffers.

set handle [open $::env(ECO_START_CELLS)]
set start [dict create]
foreach name [split [read $handle] "\n"] {
    dict set start $name 1
}
close $handle
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [dict exists $start [$inst getName]]} continue
    gui::highlight_inst [$inst getName] [expr {[string match *chan_weight* [$inst getName]] ? 0 : 1}]
    incr count
}
puts "Picture: $count new cells"

# PICTURE
# The middle of the die, where the register file and the channels' configuration registers lie.

save_image -resolution 0.1 -area {200 40 520 116} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Signal false} $::env(IMAGE)
