# SCAN SETTINGS

set dac_scan_chains {32 33 34 35 36 37 38 39}
set apb_scan_chain 40
set scan_column_flops 10          ;# flops in each column of a chain's walk
set scan_rows 8                   ;# rows of leaves in the walk after the clock tree
set scan_port_buffer BUFx2_ASAP7_75t_L
set scan_port_inverter INVx2_ASAP7_75t_L

# CLOCK TREE SETTINGS

set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set sram_clock_root BUFx12f_ASAP7_75t_L
set sram_clock_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 0              ;# ps, no skew on purpose
set clock_max_slew 45             ;# ps at SS, so that TT stays under 60

# REPAIR SETTINGS

set setup_margin 30               ;# ps
set hold_margin 5                 ;# ps, at sign-off

# The router's extraction reads the hold of the smp_* inputs up to 3.1 ps better than
# sign-off's, and shift hops into the late-clocked tile reset registers 3.4 ps better, so repair
# on routed wires aims 4 ps higher. The SRAM inputs read up to 6.3 ps better, and their clock
# plan leaves them 8 ps at sign-off without repair.
set hold_extraction_margin 4      ;# ps

# The hold repair runs at FF alone, and sized a scan-in port buffer driving a long net into a
# delay cell that sign-off then read at 376 ps of slew at SS (166 ps at FF) against 320. It keeps
# the slew at FF under the SS limit scaled by that ratio.
set hold_repair_max_slew 140      ;# ps at FF

# The smp_data inputs have a least delay of 0 at the mean clock arrival, so each needs 30 to
# 40 ps more for hold at FF. The kit's delay cells give that in one cell where plain buffers
# take five. The list of small cells bars them, and they are let in for hold repair alone,
# since setup repair would take them for small buffers.
set hold_cells {*/HB*xp67_ASAP7_75t_*}

# The final setup ECO makes delay cells faster on paths below the setup target at SS, as long as
# hold at FF keeps its target, both on sign-off's parasitics. Each target leaves a picosecond for
# the few wires that the swaps route again. A swapped cell whose net spans more than the given
# length gets a BUFx4 in place of a BUFx2.
set setup_eco_target 1            ;# ps at SS
set setup_eco_hold_target 6       ;# ps at FF
set setup_eco_long_net 20         ;# um, half perimeter

# ROUTING SETTINGS

set global_route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# FILL SETTINGS

set filler_cells {}
foreach vt {L R SL} {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# SPARE CELL SETTINGS
# The cluster and its count follow from the metal fixes that the plan foresees.

set spare_clusters 20

# Every spare gate hangs on the APB tree, where its gate and flops switch at a tenth of the rate
# of dac_clk. A fix in the dac_clk domain moves the gate's clock pin to the nearest dac_clk leaf
# net, in metal.
set spare_clock apb_clk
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
