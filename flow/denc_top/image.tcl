read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
read_lef $::env(TOP_TILE_LEF)
read_def $::env(DEF)

# PICTURE

# Supply wires are hidden, since the mesh would cover the cells.
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE)
