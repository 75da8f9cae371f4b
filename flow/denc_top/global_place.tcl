source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

# PORT BUFFERS

# The code_out buffers land in the strip under the tile row, straight above their pins.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# GLOBAL PLACEMENT

global_placement -density 0.60 -timing_driven -pad_left 1 -pad_right 1

# SPARE CELLS

place_spare_clusters $spare_clusters $spare_cluster_cells $spare_clock
check_spare_cells $spare_clusters $spare_cluster_cells

save_stage
