# SCAN SETTINGS

set scan_chains 4
set scan_columns 28               ;# columns a band, about 30 flops each
set scan_port_buffer BUFx2_ASAP7_75t_L
set scan_port_inverter INVx2_ASAP7_75t_L
set scan_rows 8                   ;# rows of leaves in the walk after the clock tree

# POWER SETTINGS
# Placement and repairs price power by the tile's ports in the full-load run, where every tile
# sees the same kind of traffic.

set power_test_scope {denc_tb/dut/tiles[0]/u_tile}
set power_weight 2                ;# percent of area for 1 % of power
set period_weight 4               ;# twice the power weight, so that the period holds

# CLOCK TREE SETTINGS
# The leaves are bound by their fanout of 64 registers, not by slew. With a 45 ps aim and
# BUFx12 as the smallest cell every leaf was a BUFx12 or BUFx12f; smaller cells and a 60 ps aim
# give BUFx10 leaves and 11% less clock tree power.

set clock_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30             ;# ps, well inside the 50 ps that port registers may stray
set clock_max_slew 60             ;# ps at SS, about 42 ps at TT against the limit of 60

# REPAIR SETTINGS

set setup_margin 10               ;# ps
set hold_margin 5                 ;# ps, at sign-off
set hold_extraction_margin 2      ;# ps, for the router's extraction against sign-off's

# The kit's delay cells give 30 to 40 ps at FF in one cell. The list of small cells bars them,
# and they are let in for hold repair alone.
set hold_cells {*/HB*xp67_ASAP7_75t_*}

# The hold repair runs at FF alone, and at 0.8 ns it sized xe_code_in's input buffers, whose
# wires cross the tile to the partner register, into delay cells that sign-off then read at up
# to 416 ps of slew at SS against 320. It keeps the slew at FF under the SS limit scaled by the
# ratio of the two corners, as the top does.
set hold_repair_max_slew 140      ;# ps at FF

# ROUTING SETTINGS

set global_route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}

# FILL SETTINGS

# One width pair for each threshold, so that a gap takes the implant of its neighbours.
set filler_cells {}
foreach vt {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# SPARE CELL SETTINGS
# The cluster and its count follow from the metal fixes that the plan foresees.

set spare_clusters 8
set spare_cluster_cells {
  ICGx2_ASAP7_75t_L
  SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_R
  OR2x2_ASAP7_75t_R
  XOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_R
  AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R AOI21x1_ASAP7_75t_R
  AO221x1_ASAP7_75t_R
  INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R
  BUFx2_ASAP7_75t_R
}
