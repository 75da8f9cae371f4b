Integration notes
=================

``denc_top`` is the digital encoder of a four-channel RF-sampling DAC, hardened in ASAP7 for a
1.25 GHz ``dac_clk`` and delivered as a hard macro. Each channel takes eight 16-bit samples a
cycle, delays them by 0 to 127 cycles in an SRAM alignment buffer, equalizes the DAC's sinc
droop with a 9-tap FIR and encodes every sample into a 77-bit segmented code for the analog DAC
cores. The macro drives 32 code words (2,464 bits) a cycle, 19 cycles after their samples at
zero delay. It contains eight ``denc_tile`` hard macros in a row along its south edge, two per
channel, and above them the feeders, eight SRAMs, channel control and the APB register file.
Ports and registers are specified in the interface description, behaviour in the design plan.

Release 1.5 adds the configuration lock (LOCK at 0x00C) as a metal-only ECO on the routed top
of release 1.4. The outline, the pins, both abstracts, the tile and every base layer are those of
1.4. The clock, the latency and the reset bound in these notes are those of release 2.0. The other
figures below are those of release 1.4's release build, the ``make signoff`` from a clean clone
of commit 23ca678, unless they name 1.5 or an earlier release.

Changes in release 1.5
----------------------

Release 1.5 changes the register map and nothing at the ports:

- LOCK at 0x00C (interface description, Registers). Software that sets it can no longer change
  CHAN, COEF or WEIGHT(c) until an APB reset; COMMIT, MUTE and reads are open. Up to 1.4 an
  access to 0x00C gives an error.
- The GDS, the netlists, the timing views and the SPEF of the top are new. The LEF, the pin
  shapes and order, the outline and the placement are those of 1.4, line for line, and every
  base layer and M8, M9, V7 and V8 are unchanged, as sign-off's frozen check compares them. Only
  signal wires on M2 to M7 and their vias changed, on 27 nets around spare cluster 18
  (run record "Configuration lock ECO").
- The tile's hand-off files are those of 1.4.
- The LOCK register is the spare scan flop ``spare_c18_02``, on chain 40 as before, so chain
  lengths are unchanged. Test patterns must be generated again from the 1.5 netlist, because
  that flop and 13 spare gates now have a function.
- The top's worst setup path at SS is now the APB read of bit 0, +153.7 ps (1.4: +176.7 ps on a
  ``dac_clk`` path); hold at FF is +8.7 ps. The top's own power on the full-load workload is
  16.83 mW, as in 1.4.
- The ``_resolved`` constraints are picked on sign-off's parasitics (Hand-off files below).

The tile's ``code_out`` pins are driven by an inverter behind each code register, and each
meets the top's port buffer straight below it, so every ``code_out`` port of the macro is driven
by a buffer beside it. The SRAMs of each feeder are clocked from a branch of their own. The
supply grid is that of release 1.0.

Changes in release 1.4
----------------------

Release 1.4 changes nothing at the ports or in the register map. It is a new base-layer build
of both levels:

- The per-channel weights are built from the sources. The WEIGHT(c) registers, their clock
  gates and their read logic are placed, clocked and repaired like the other registers.
- Each feeder registers its channel's ``smp_valid`` beside the sample word and masks the word
  one stage later. The latency stays 16 cycles, and the ports behave as before.
- Both levels carry spare cells for metal fixes (Spare cells below).
- The scan chains are stitched again on the new layout and hold the spare flops, so test
  patterns must be generated again from the 1.4 netlists.
- ``make handoff`` writes the set to ``build/handoff/``.

.. table:: Hand-off of release 1.4 against 1.3

   ==========================================  ================================================
   item                                        in 1.4
   ==========================================  ================================================
   register map                                unchanged, WEIGHT(c) at 0x080 + 4c
   Liberty of the top, SS, TT and FF           new
   netlists of the top                         new, with the spare cells
   SPEF of the top                             new
   GDS of the top                              new, every layer
   ``_resolved`` constraints                   new, reference registers of the new layout
   LEF, pins, outline, supply straps           those of 1.3
   ``denc_top.sdc``, ``denc_top_shift.sdc``    unchanged
   tile and its hand-off set                   new layout, with the abstract of 1.3
   ==========================================  ================================================

Release 1.3 gave each channel its own glitch-correction weights, WEIGHT(c) at 0x080 + 4c for
c = 0 to 3, where releases up to 1.2 have one WEIGHT register at 0x080 for all four channels.
It was made as a functional ECO on the routed top of 1.2 (run record "Per-channel weights
ECO"). For the chip it meant four WEIGHT writes at bring-up where 1.2 had one, and 1.4 keeps
that.

Outline and pins
----------------

The abstract is a block of 769.986 x 115.83 um (89,187 um2) with its origin at the lower left
corner. The tiles are placed at y = 7.056 um, tile t at x = 10.032 + 94.992·t um. Every signal
pin lies on the die edge, as a 0.024 x 0.084 um shape on M5 on the north and south edges and
as a 0.084 x 0.024 um shape on M4 on the west edge. The east edge has no signal pin.

.. table:: Signal pins (abstract of release 1.4, equal to 1.3's)

   ===========  ========================================  ==================================
   edge, layer  pins                                      position (um)
   ===========  ========================================  ==================================
   north, M5    ``smp_data[128c +: 128]``,                x 82.476 to 113.964 (c = 0),
                ``smp_valid[c]``                          271.404 to 305.676 (1),
                                                          462.732 to 495.180 (2),
                                                          653.196 to 685.164 (3)
   north, M5    ``dac_rst_n``                             x 365.388
   north, M5    ``dac_clk``                               x 384.972
   south, M5    ``code_out``                              x 12.156 to 757.836, by tile below
   west, M4     ``scan_in[32]`` to ``scan_in[40]``        y 0.780 to 1.548
   west, M4     ``scan_out[32]`` to ``scan_out[40]``      y 44.652 to 45.420
   west, M4     ``scan_in``, ``scan_out`` of chains       y 65.292 to 71.340
                0 to 31
   west, M4     ``scan_en``, ``apb_clk``, ``apb_rst_n``,  y 74.316 to 80.748
                APB control, ``apb_paddr``,
                ``apb_pwdata[15:0]``, ``apb_prdata``,
                ``apb_pready``, ``apb_pslverr``
   west, M4     ``apb_pwdata[31:16]``, unused             y 1.644 to 1.740,
                inside                                    113.772 to 115.020
   ===========  ========================================  ==================================

Within a group the pins sit at a pitch of 0.096 um in the order of the 1.3 layout, which the
floorplan of 1.4 takes from a pin table, so the position of a single bit must be taken from the
LEF. The ``code_out`` pins are the exception.
Each lies straight under the tile pin that drives it, in bit order from west to east, at a
pitch of 0.24 or 0.288 um. Tile t drives ``code_out[308t +: 308]``, phase p of its channel in
``[308t+77p +: 77]``.

.. table:: ``code_out`` along the south edge

   ====  ============  =======  ======  ===================
   tile  bits          channel  phases  x (um)
   ====  ============  =======  ======  ===================
   0     0 to 307      0        0 to 3  12.156 to 92.892
   1     308 to 615    0        4 to 7  107.148 to 187.884
   2     616 to 923    1        0 to 3  202.140 to 282.876
   3     924 to 1231   1        4 to 7  297.132 to 377.868
   4     1232 to 1539  2        0 to 3  392.124 to 472.860
   5     1540 to 1847  2        4 to 7  487.116 to 567.852
   6     1848 to 2155  3        0 to 3  582.108 to 662.844
   7     2156 to 2463  3        4 to 7  677.100 to 757.836
   ====  ============  =======  ======  ===================

The abstract obstructs M1 to M9 and the threshold-voltage layers over the whole outline, so
the chip cannot route across the macro on any metal. The obstruction reaches 23 nm and the M9
supply pins 9 nm beyond the north edge (``make check-handoff-lef`` notes both), and spacing to
a neighbour must allow for it.

Supply
------

The chip connects to the M9 straps, 18 of VDD and 18 of VSS, which run the whole height of the
macro. They are the top of a grid on M8 and M9 that continues down through M7, M6 and M5 to the
rails, the tiles' M6 pins and the SRAMs' M4 bars.

.. table:: Supply straps (final DEF of the top)

   ===  =====  ==========  ==================================  =================  =====
   net  layer  width (um)  run                                 centres (um)       count
   ===  =====  ==========  ==================================  =================  =====
   VSS  M9     1.6         north to south, y 0.531 to 115.839  x = 8.0 + 43.2·k   18
   VDD  M9     1.6         north to south, y 0.531 to 115.839  x = 11.2 + 43.2·k  18
   VSS  M8     2.0         west to east, full width            y = 4.54 + 10.8·k  11
   VDD  M8     2.0         west to east, full width            y = 8.14 + 10.8·k  10
   ===  =====  ==========  ==================================  =================  =====

The index k counts from 0. The abstract also shows VDD and VSS at the east and west edges on M1
and M2 (rail ends), M6 and M8 (strap ends). These are where the grid meets the die edge, and
they must not be used as supply connections.

Sign-off fed each supply over every M9 strap with an ideal source, so the drop figures below
hold only when the chip does the same. The package's bump positions are not specified.
Integration must place bumps, or a grid of its own, that feed every M9 strap of both nets, and
rerun the drop with its own supply network.

.. table:: Static IR drop at TT (0.70 V), estimates with each SRAM at 3 mW

   =======================  ================  =====  ==========================================
   where                    drop              limit  run
   =======================  ================  =====  ==========================================
   top, VDD                 1.56% (10.9 mV)   2%     top sign-off, ``ir``
   top, VSS                 1.31%             2%     top sign-off, ``ir``
   tile, worst rail (VSS)   0.63%             1%     tile sign-off, ``ir``
   both levels added        2.19%             3%     ``make check-ir-sum`` on both reports
   =======================  ================  =====  ==========================================

The worst VDD point of the top lies in channel 0's feeder, between its two SRAMs, at
(90.8, 82.9) um, and the worst VSS point lies beside it. The drop was worst there in 1.3 as
well (1.54% and 1.14%).

Clocks and resets
-----------------

- ``dac_clk`` is the 1.25 GHz sample clock. It clocks the feeders, channel control, SRAMs and
  tiles.
- ``apb_clk`` is the register clock, asynchronous to ``dac_clk``, within the range that the
  interface description gives (Top ports).
- In scan shift both clocks run at 100 MHz with ``scan_en`` high.

Each clock has one tree from its pin. The tree reaches the tiles' clock pins earlier than the
top's registers by the tiles' own insertion delay (143.3 to 162.5 ps at SS in the tile's
Liberty), so the tiles' flops and the top's registers are clocked together. The SRAMs of each
feeder have a branch of their own from the feeder's clock gate, with a root buffer beside the
gate and a buffer beside each SRAM's clock pins. This branch is faster than the registers'
own, so the SRAMs are clocked ahead of the feeder's registers, and their inputs meet the
SRAM's hold with delay cells (seven buffers sized into delay cells and no added hold cell,
``make top-hold-cells``). The tree of each clock is balanced without skew on purpose. The pins
load the chip's clock with 7.2 fF (``dac_clk``) and 2.5 fF (``apb_clk``) at SS.

.. table:: Clock insertion delay (ps), release 1.4

   ===========  ======  ========  ======  ======  ===========================
   clock        corner  earliest  latest  spread  mean at the top's registers
   ===========  ======  ========  ======  ======  ===========================
   ``dac_clk``  SS      275.2     358.8   83.6    347.7
   ``dac_clk``  TT      213.0     277.5   64.5    265.2
   ``dac_clk``  FF      178.0     231.7   53.7    218.7
   ``apb_clk``  SS      319.9     344.2   24.4    338.8
   ``apb_clk``  TT      249.2     270.7   21.5    263.9
   ``apb_clk``  FF      208.3     232.0   23.7    221.2
   ===========  ======  ========  ======  ======  ===========================

The earliest and latest arrivals are the Liberty's clock tree tables (release 1.4 hand-off set)
for the rising edge at zero input slew, without derate. They grow with the slew at the pin, by
11.0 to 11.6 ps at 40 ps at SS, and the falling edge arrives later (up to 388.7 ps at SS).
``make check-handoff-timing`` finds them equal to flat timing within 0.01 ps. The mean is
sign-off's and is the reference of every port budget. The top's sign-off reads 41.4 ps of skew
at SS (25.7 ps in 1.3), the spread of the ``dac_clk`` registers from 331.4 to 372.8 ps, with
every sample input register within 8.1 ps of the mean. The ``apb_clk`` mean at SS rose from
256.1 ps in 1.3 to 338.8 ps, because the twenty spare gates of the top hang on the APB tree
across the whole width of the macro.

The WEIGHT(c) registers of 1.4 have ordinary clock gates, which the tree builder treats like
every other gate. The top's timing report checks that each WEIGHT(c) group's mean clock arrival
lies within the spread of the other APB register groups' means. On the final layout at FF the
WEIGHT(c) groups are clocked at 230.5 to 231.4 ps, within the 220.5 to 233.9 ps of the others.
Sign-off reads the port skew at SS as 6.1 ps on ``apb_clk`` and 8.1 ps on ``dac_clk``, against
limits of 500 and 50 ps.

In 1.3 the ECO had hung its three new gates on leaf nets of the ``apb_clk`` tree, each driving
its 16 flops without the buffer that every other gate drives through. WEIGHT(1) was clocked
16.3 ps after the mean at SS, so the port skew that sign-off reported rose from 7.7 ps in 1.2 to
16.3 ps, and the ``apb_clk`` spread at SS in the Liberty grew from 21.9 to 38.1 ps.

Resets:

- ``dac_rst_n`` and ``apb_rst_n`` are active low. At power-up both must be asserted together
  and overlap for at least four APB cycles, with both clocks running, because the dac domain's
  handshake registers have no dac reset and are cleared only by the APB reset. After bring-up
  either may be asserted at any time.
- Each is asserted asynchronously at its synchronizer and then registered twice, so every
  register of the APB domain and of the top's own dac domain sees its reset at the same edge,
  and the tiles one edge later, because they take ``dac_rst_n`` from one more register in the
  slice. The top's registers see the reset from the third edge after the pin falls and leave
  it at the fifth edge after the pin rises. If ``dac_rst_n`` rises between edges b-1 and b,
  sample words captured up to edge b+3 are taken as zero.
- A dac reset mutes every channel while it lasts. If it meets a pending commit, or one that
  has just ended, that commit completes and the channels resume with it after the reset.
  Otherwise the reset returns the loaded configuration to its defaults and clears LOADED, and
  every channel stays muted until the next commit completes. The interface description (Where
  requests meet) gives the cases.
- An APB reset returns the register file to its defaults and ends the commit handshake. The
  MUTE bits reset to 1, so every channel is muted within a few ``dac_clk`` cycles. The loaded
  configuration is kept, but STALE is set and, with ``dac_clk`` running, LOADED reads 0. A
  transfer started just after ``apb_rst_n`` rises waits with ``apb_pready`` low and completes
  at the fifth APB edge at the earliest.

Bring-up sequence
-----------------

With both clocks running:

1. Assert both resets together for the overlap given above, then release them. All channels
   are muted and drive mid-scale.
2. Write CHAN, COEF and WEIGHT(0) to WEIGHT(3), then COMMIT. Poll STATUS until PENDING is 0
   and LOADED is 1.
3. Clear the MUTE bits of the channels in use. Each channel's first code words are mid-scale
   for 19 + D cycles (D being the channel's delay), then the stream starts from silence.

Note that the weights now take four writes (0x080, 0x084, 0x088, 0x08C) where release 1.2 took
one at 0x080. Software written for 1.2 sets only channel 0's weights, and channels 1 to 3 keep
their reset value of 0, which turns their glitch correction off.

A later change of mode, delay, coefficients or weights is written to the staged registers and
committed. Every affected channel restarts in the same cycle, and a commit that changes only
WEIGHT(c) restarts channel c alone. All channels load a commit at the same edge, so their
relative alignment is kept. Staged registers and COMMIT refuse writes while a commit is
pending. The registers, their fields and error responses are given in the
interface description (Registers, Transfers).

A dac reset after bring-up that leaves LOADED at 0 needs a new COMMIT. The register file keeps
the staged set and the MUTE bits, so a write of COMMIT alone loads the configuration again, and
each channel whose MUTE bit is 0 restarts as the commit completes.

Port timing
-----------

The Liberty models func mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
Each corner was written in a session of its own from ``denc_top.sdc`` without its
set_driving_cell lines, with sign-off's parasitics. Setup and hold arcs include the SDC's 5%
derate. Delay arcs (clock to output, APB inputs to outputs, clock insertion) carry none, so the
chip's timing must apply the SDC's early 0.95 and late 1.05 derates to the macro, as the
figures below do.

The budgets of the design plan (Port budgets) count from the mean clock arrival above. In the
table a setup figure is how long before the capturing edge at the clock pin data must arrive
(negative when it may come after it), and a hold figure how long after the edge it must stay.
The margin is the worst figure against the budget, before clock uncertainty, at zero input
slew and the SDC's loads (4 fF on ``code_out``, 5 fF on the APB outputs). The figures come from
``make check-handoff-timing`` (release 1.4), which compares the Liberty with flat timing of both
levels' netlists and allows 5% of each figure or 0.5% of its clock's period, whichever is
larger. The largest difference, -29.0 ps at SS against an allowance of 50.0 ps, is on the
earliest clock to output of ``apb_prdata[13]``, where the Liberty is the earlier. On the latest
clock to output of ``apb_prdata`` it reaches +27.1 ps (``apb_prdata[4]``), with the Liberty the
later, so both err on the safe side.

.. table:: Port timing from the Liberty (ps)

   ============================  =============  ================  =======  ================  =======
   ports, figure                 budget         SS                margin   FF                margin
   ============================  =============  ================  =======  ================  =======
   ``smp_*`` setup               input 500      -173.3 to -115.9  268.2    -125.4 to -108.7  390.0
   ``smp_*`` hold                input 0, min   214.8 to 252.9    94.8     158.8 to 178.1    40.6
   ``code_out`` clock to output  output 350     450.9 to 515.1    482.5    271.5 to 312.8    555.9
   ``code_out`` clock to output  output 0, min  389.8 to 446.6    42.1     236.2 to 272.2    17.5
   APB inputs setup              input 4,500    134.6 to 694.6    4,466.6  31.4 to 349.2     4,929.6
   APB inputs hold               input 0, min   -216.0 to 102.4   236.4    -56.0 to 82.7     138.5
   APB outputs clock to output   output 4,500   651.4 to 988.3    4,850.5  378.9 to 574.2    5,147.0
   APB outputs clock to output   output 0, min  562.3 to 672.5    223.5    328.8 to 410.2    107.6
   APB inputs to outputs         4,500 each     634.0 to 717.0    283.0    408.1 to 456.9    543.1
   APB inputs to outputs         0 each, min    353.6 to 443.3    353.6    205.1 to 265.2    205.1
   ============================  =============  ================  =======  ================  =======

APB inputs are ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr`` and
``apb_pwdata[15:0]``. The outputs ``apb_prdata`` and ``apb_pslverr`` are also combinational
from the inputs, which the last two rows time.

In 1.3 the APB read path had the least setup margin of the ports. The ECO had added three
entries to the read mux and placed cells between the register file and the west APB pins, and
the Liberty's longest path from the APB inputs to the outputs grew from 722.8 to 894.6 ps at
SS. The top's sign-off, with the SDC's derates and uncertainty, read ``apb_paddr[7]`` to
``apb_prdata[0]`` at +70.1 ps at SS (+242.6 ps in 1.2), against the 970 ps that the two APB
budgets leave between them. Sign-off's worst func setup at SS, +69.8 ps, was on an
``smp_valid[3]`` input path. In 1.4 each sample port drives its input register alone, which
takes the masking gates off that path, and the read path is placed and repaired with the rest
of the top. The Liberty's longest APB path is now 717.0 ps at SS, and sign-off reads
``apb_paddr[4]`` to ``apb_prdata[0]`` at +247.7 ps. Its worst func setup at SS, +176.7 ps, lies
between registers, from channel 1's mode register into the ``ctl_mode`` pin of tile 2.

A few pins have fewer arcs. ``apb_pwdata[31:16]`` and ``scan_en`` have none. ``scan_en`` is held
by case analysis in both modes and is not timed, so the chip must change it only while both
clocks are stopped. ``scan_in`` has hold arcs only, because no flop captures it in func, and
``scan_out`` has clock to output arcs. The resets have a setup arc only (``dac_rst_n``
-297.4 ps, ``apb_rst_n`` -290.1 ps at SS), because their release is synchronized inside. The
SDC bounds the path from each reset pin to its synchronizer at 640 ps.

There is no Liberty of shift mode. Shift is constrained by ``denc_top_shift.sdc``, which runs
``dac_clk`` at 10 ns, holds ``scan_en`` high and leaves 4 ns of the period outside the macro on
``scan_in`` and ``scan_out``. The top's sign-off meets it with setup +188.7 ps at SS between
registers (+247.7 ps on the APB read path) and hold +8.6 ps at FF.

Scan
----

The macro has 41 chains (31,437 flops in all), none inverted, each from ``scan_in[n]`` to
``scan_out[n]``. Shift runs at 100 MHz on both clocks with ``scan_en`` high, which also opens
every clock gate. Chain 40 shifts on ``apb_clk`` and all others on ``dac_clk``. The four flops
of the reset synchronizers are on no chain. The chains of 1.4 were stitched again on the new
layout and hold the spare flops, 16 in each tile and 40 on the top's own chains, so their
lengths differ from those of 1.3 and test patterns of 1.3 do not fit 1.4.

.. table:: Scan chains (``make check-scan-top``, release 1.4)

   ========  ===========  =========================================  ============================
   chains    clock        flops                                      length
   ========  ===========  =========================================  ============================
   0 to 31   ``dac_clk``  chain 4t+j is tile t's chain j             827 (j = 0 to 2), 828 (j = 3)
   32 to 39  ``dac_clk``  the top's own, by clock leaf                582 to 585, 4,663 in all
   40        ``apb_clk``  the top's own                              302 (262 in 1.3)
   ========  ===========  =========================================  ============================

``make check-scan-top`` shifts a pattern through every chain on the routed netlists of both
levels. In 1.4 it took 1,658 cycles and found all 41 intact. The tile's own four chains (827,
827, 827 and 828 flops) are checked by ``make check-scan``.

Spare cells
-----------

Both levels hold clusters of spare cells for metal fixes. A cluster contains a clock gate, two
scan flops behind it, 15 logic gates with their inputs tied low, four tie-low cells and one
tie-high cell, 24 cells in all and about 2.8 um2. The design plan (Spare cells) gives the
cluster cell by cell and derives its mix and count from the fixes we foresee.

.. table:: Spare clusters

   =====  ======================  =====================  ==========================================
   level  clusters                cells                  where
   =====  ======================  =====================  ==========================================
   tile   8 in each tile          192 a tile, 1,536 in   at the centres of the tile's logic, the
                                  the eight tiles        same in every tile
   top    20                      480                    at the centres of the top's own logic
   =====  ======================  =====================  ==========================================

Every spare cell is named ``spare_cNN_*`` for cluster NN, in the tile's netlist and in the
top's. ``make check-spare-distance`` reads each level's final DEF and lists the centre of every
cluster, the spare share of the cells and of their area, and the distance from each logic
cell to the nearest spare cell.

.. table:: Spare cells in the release build (``make check-spare-distance``)

   =====  ============================  ====================  =====================
   level  spare cells (share of area)   median distance (um)  largest distance (um)
   =====  ============================  ====================  =====================
   tile   192 of 18,869, 1.02% (0.75%)  8.3                   21.9
   top    480 of 24,801, 1.94% (1.63%)  9.3                   70.3
   =====  ============================  ====================  =====================

At the top logic also sits in the channels between tiles and in the ``code_out`` strip south of
the tile row. The largest distance there is that of a scan input buffer on the west edge to the
nearest cluster, and one cluster (``spare_c16``) lies in the ``code_out`` strip, where it is
the nearest cluster of only 20 logic cells.

A cluster can build the usual small fixes of control logic:

- a new register bit, from a spare flop, its gate and a decode term (AND2 or NOR2),
- a compare, from XOR2 or XNOR2,
- a select or read-back mux, from AO221 or AO21,
- a changed condition, from AO21, OA21, AOI21 and the two-input gates,
- a polarity fix with an inverter, or a load fix with the buffer.

A metal fix may change M1 to M7 at the top. In the tile it may change M1 to M6, but not the M6
bands that are reserved for the top's east-west buses, the middle third of each fifth of the
tile height (y = 4.086 to 8.172, 16.344 to 20.430, 28.602 to 32.688, 40.860 to 44.946 and
53.118 to 57.204 um). The tile is one layout, so a fix inside it changes all eight tiles.

In the tile the cluster's clock gate takes ``dac_clk`` from the nearest clock gate of the
design. At the top every spare gate hangs on the ``apb_clk`` tree, where it costs a tenth of the
power. The gate is a leaf of the tree, so a spare flop taken into use needs no new clock buffer.
A top fix in the ``dac_clk`` domain can use a spare gate by moving its clock pin to the nearest
``dac_clk`` leaf net in metal. No run has done that yet. The gate's clock pin and its new wire
load the leaf and delay the clock of every register on it, so such a fix must check the leaf's
added load against its driver's limits, and the clock arrival of the leaf's registers and of the
spare flops behind the gate against sign-off's mean. The hand-off must then be written again,
because the reference register of the ``_resolved`` files may change. The gate's enable is tied
high by the cluster's tie-high cell, and it stays there. Tied to a functional enable, the gate
would open only on some edges and leave the cluster's second flop holding its state, which
sign-off's equivalence check cannot decide. A spare flop therefore holds its value through its
D path (next state = held value and the hold condition, or the new value and the load
condition), as the LOCK register of release 1.5 does. The library
has no flop with an asynchronous reset. A spare flop that needs a reset gets a synchronous one
through a spare AND2 or NOR2 from the registered reset of its level, as the design's own
registers do. The spare flops' D is tied low, and they sit on the scan chains with SE on the
scan enable, so a flop taken into use is already shift-tested.

The logic and tie cells are dont_touch in the layout database. The flops and the gate are not,
because the tree builder and the chain stitch connect them.

The spare cells change neither the outline, nor the pins, nor the tile's abstract, which are
those of 1.3.

SRAM
----

The alignment buffers are eight ``fakeregfile_128x64`` two-port SRAMs of the PDK, two per
channel between y = 75.6 and 109.2 um. The PDK has no layout of this array, so the macro's GDS
holds it as a black box and sign-off took it by its LEF pins. Its timing view is typical only.
The SDC derates its delays by 10% early and late at every corner, and its power is counted at
3 mW each. Every figure that rests on this view is an estimate.

.. table:: Worst slack of the SRAM paths in func (ps), estimates

   ==============================================  ========  =======
   group                                           setup SS  hold FF
   ==============================================  ========  =======
   read data, ``rdata_out`` to the read registers  614.7     149.6
   read address, to ``raddr_in`` and ``ren_in``    221.8     25.2
   write address, to ``waddr_in``                  646.3     12.3
   write data, to ``wdata_in``                     264.0     10.2
   ==============================================  ========  =======

These come from ``make top-sram-timing`` (release 1.4), which times the final layout on
sign-off's parasitics with sign-off's reference registers. In release 1.1 sign-off's own
timing of the same layout gave the worst slack of every SRAM input group within 0.9 ps of
these. In 1.4 sign-off's own slacks at the SRAM inputs give the same write address and write
data figures, and read address setup and hold 0.2 and 2.4 ps above the table's. The smallest
margin is the write data hold at FF, on channel 2's west SRAM. Sign-off's worst hold at FF,
+8.6 ps, is not an SRAM path but a scan path between two coefficient registers. The worst
write data setup now starts at the feeder's registered valid (``input_valid``), which masks the
word on its way to the SRAMs.

The view's 50 ps setup and hold are taken as they stand. Its tables end at 227 ps of input
slew, and in release 1.1 the read address slew at SS reached 371 ps, beyond them. In 1.4 the
worst read address path reaches the SRAM with a slew of 101.3 ps at SS. No report of the build
gives the slew at every SRAM input.

At integration the real array's layout, timing views at every corner and power view must
replace the PDK's. Its abstract must match the PDK's LEF of ``fakeregfile_128x64``, or the top
must be laid out again. With the real array in place these must be run again:

- timing of the SRAM paths, and hold at the SRAM pins in particular,
- the top's sign-off, with timing on the real views, IR drop with the array's real currents,
  and DRC and LVS with its real GDS,
- power.

Note that sign-off's DRC checked 185 of the die's 924 windows, and its LVS traced the metal to
the cells' pins without extracting devices, because the PDK has no LVS deck.

Power
-----

.. table:: Standard-cell power at TT in mW (``make check-power-ratios``, release 1.4)

   =========================  ===========================  ======  =====  =========  =====  =====
   run                        channels                     window  share  whole run  share  limit
   =========================  ===========================  ======  =====  =========  =====  =====
   ``test=workload``          four live, NRZ               115.67  100%   83.70      100%
   ``test=partial``           0 and 1 live, 2 and 3 muted  60.77   52.5%  38.61      46.1%  60%
   ``test=idle``              all four muted               2.64    2.3%   5.25       6.3%   15%
   ``test=workload_weights``  four live, a pair each       115.71         83.72
   =========================  ===========================  ======  =====  =========  =====  =====

The limits apply to the steady window of each run, which begins once the last configuration
and MUTE writes are in effect and ends with the run. The whole-run figures also count the
resets and configuration writes ahead of it, and are shown for comparison with sign-off, which
averages its workload over the whole run. The figures count the standard cells of both levels
on sign-off's routed parasitics, with every net annotated and the activity of the testbench's
gate-level runs on the final netlists. The SRAMs add 8 x 3 mW = 24 mW in each run, an estimate
on their typical-only view. The check judges the first three runs, and the row of
``test=workload_weights`` adds up the power log that it writes for that run.

The first three runs write release 1.2's weight pair (rise 6, fall 5) into every WEIGHT(c), so
they compare with 1.2 and 1.3 like for like. At full load the eight tiles draw 98.84 mW and the
top's own cells 16.83 mW over the window, against 98.35 and 17.13 mW in 1.3. The spare cells
take 0.035 mW of each tile's share and 0.009 mW of the top's. ``test=workload_weights`` runs the
same full load with a different pair in each channel and gives 98.92 mW for the tiles and
16.79 mW for the top's own cells. On the 1.5 ECO layout the same run gives 98.84 and 16.83 mW
(16.829, against 16.829 on 1.4): the lock's cells switch only on APB transfers. Details are in
the power report.

Hand-off files
--------------

``make handoff``, the last step of ``make signoff``, writes the set to
``build/handoff/denc_top/`` with a ``MANIFEST.txt`` that gives each file's source, make target
and sha256. In 1.5 the top's set comes from the ECO's layout and sign-off
(``build/denc_top_config_lock``). Both LEFs of the set are equal to 1.4's, which equal 1.3's. The set of release 1.3 was written to
``build/handoff-channel_weights/`` by its own commit.

.. table:: Hand-off set of the top

   ======================================  =====================================================
   file                                    contents
   ======================================  =====================================================
   ``denc_top.gds``                        layout with the tiles merged in, SRAMs as black boxes
   ``denc_top.lef``                        abstract with outline, pins and obstructions
   ``denc_top_SS.lib``, ``_TT``, ``_FF``   timing model of func mode
   ``denc_top.v``                          netlist without the physical-only cells
   ``denc_top_physical.v``                 netlist with fill, tap, decap and their supply pins
   ``denc_top_SS.spef``, ``_TT``, ``_FF``  sign-off's parasitics from one extraction, identical
   ``denc_top.sdc``                        constraints of func
   ``denc_top_shift.sdc``                  constraints of shift
   ``denc_top_func_resolved.sdc``          constraints of func, reference registers named
   ``denc_top_shift_resolved.sdc``         constraints of shift, reference registers named
   ======================================  =====================================================

``build/handoff/denc_tile/`` holds the same set for the tile, which the top's netlist and SPEF
instantiate. In 1.4 the tile is laid out anew, so its files are new, with the abstract of 1.3.
It is needed for flat timing or simulation of the netlists. The tile's Liberty, like the top's,
is written from its sign-off parasitics. The SRAM's views are the PDK's and are not part of
either set.

``denc_top_shift.sdc`` selects shift and sources ``denc_top.sdc`` from its own folder, so the two
files must stay together. Both take ``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``, which
comes with the sign-off command and which the chip's tools will not have. With propagated
clocks, ``at_mean_arrival CLOCK`` returns ``-clock CLOCK -reference_pin PIN``. PIN is the clock
pin of the rising-edge register whose arrival lies nearest the mean arrival of all the clock's
registers. Each arrival is taken midway between early and late, and macros and clock gates are
left out.

The two ``_resolved`` files are what the chip's tools should read. Each holds the same text
with its mode set and every ``at_mean_arrival`` call replaced by a named register, and needs no
helper. The hand-off step picks that register at SS on the final layout, with sign-off's
parasitics (the set's ``_SS.spef``) read before the constraints, as in sign-off's own timing.
``make handoff`` then compares every named register with the mean clock arrival in sign-off's
timing of the same mode and fails if it lies more than 5 ps from that mean at any corner.

On the 1.5 ECO layout ``make handoff`` names ``chan[2].u_channel.u_feeder.bypass_word[76]`` for
``dac_clk`` (-0.1 ps at SS, +2.2 at TT, +3.3 at FF against sign-off's mean) and COEF(2, 1),
``u_register_file.coef[11].value[9]``, for ``apb_clk`` (0.0, -0.2, -0.7 ps). The table below gives
the picks on the 1.4 layout.

.. table:: Reference registers on the 1.4 layout, clock arrival against sign-off's mean (ps)

   =========  =====  ==================================================  ======  ======  ======
   clock      level  register                                            SS      TT      FF
   =========  =====  ==================================================  ======  ======  ======
   dac_clk    top    ``chan[2].u_channel.u_feeder.read_word[113]``       -0.1    +2.2    +3.3
   apb_clk    top    COEF(2, 0), ``u_register_file.coef[10].value[3]``   0.0     -0.3    -0.8
   dac_clk    tile   ``lane[0].lower.u_lane.low_q[67]``                  0.0     +0.1    +0.1
   =========  =====  ==================================================  ======  ======  ======

Sign-off picks a register of its own at each corner, which lies within 0.1 ps of its mean. At TT
and FF the files therefore count the ``dac_clk`` port budgets from a clock up to 3.3 ps later
than sign-off does.

The ``_resolved`` files of the 1.4 release build were written before the hand-off step read
parasitics, so their registers were picked on the layout alone. They name channel 0's
``ctl_hold`` register for ``dac_clk``, which sign-off's parasitics clock 23.3 ps after the mean at
SS (19.2 ps at TT and 16.9 ps at FF, against 4.3 ps at SS on the 1.3 layout), and COEF(0, 3) for
``apb_clk``, 2.8 ps before its mean. Timing with those files counts the ``dac_clk`` port budgets
from a clock 23.3 ps later than sign-off does. The chip must take instead the ``_resolved`` files
that ``make handoff`` writes from the same layout at commit b8ee782 or later, which name the
registers of the table. On the layout of release 1.0, flat timing with the ``_resolved`` files
gave the same worst setup and hold at SS as with the source files, in func and shift. This
comparison has not been repeated since.
