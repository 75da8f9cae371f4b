Top layout to GDS
=================

We took ``denc_top`` from its floorplan through scan, clock trees, routing, fill, GDS, hand-off
views, flat timing and a whole sign-off run, with ``make top-final top-gds top-views top-flat``.
The tile is read as its final views (LEF and Liberty per corner) and merged from its own GDS.
The SRAMs stay black boxes. All figures below are from the final run of the flow, unless a
table names an earlier one.

Scan
----

The top's 4,873 plain flops are swapped for scan flops after the floorplan. The four
asynchronous flops of the two reset synchronizers have no scan twin and stay off the chains.
After detailed placement the chains are stitched by location: the ``dac_clk`` flops in eight
bands from north to south (chains 32 to 39), the ``apb_clk`` flops in chain 40. Each chain is
walked east along the north half of its band and back west along the south half, so that both
ends lie near the scan ports on the west edge. Every synchronizer's second stage is stitched
directly behind its first, so a first stage drives its second stage alone and no chain ends on
it. Chains 0 to 31 pass through the tiles as the RTL wires them.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 32 to 39
     - ``dac_clk``
     - 581 to 584 each, 4,659 in all
   * - 40
     - ``apb_clk``
     - 214

``scan_en`` drives 4,902 SE pins (flops and clock gates) through a tree of 298 buffers with a
largest fanout of 57. The flow's own check follows every chain from port to port, and the
project's shift simulation of the final netlists (``check-scan``) flushed all 41 chains,
31,217 flops, with no fault::

    module denc_top: 41 chains, 31217 flops, longest 824, 1650 shift cycles
    41 chains of denc_top, 0 failed

Clock trees
-----------

Both trees are built with a BUFx24 root and BUFx12, BUFx12f and BUFx16f, at most 30 ps of skew
and 45 ps of slew, clock wires priced on M5. The tile clock pins are balanced by the tiles'
insertion delay from their Liberty views (145 to 165 ps at SS), so they are reached that much
earlier than the top's registers.

The SRAM clock pins are taken off their gated clock net before the tree is built. Afterwards
each SRAM gets a buffer of its own, of the size of the nearest leaf buffer of its feeder's
gate, driven from that leaf buffer's input. Extracted, the SRAM clock pins sit at the late end
of the registers, with the feeder registers that read them:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - buffers
     - latency at SS, extracted (ps)
   * - ``dac_clk``, top registers
     - 4,669
     - 230
     - 301.5 to 417.4
   * - ``dac_clk``, SRAM ``rclk``/``wclk``
     - 16
     - 8
     - 406.3 to 417.4
   * - ``dac_clk``, tile clock pins
     - 8
     -
     - 209.3 to 224.3
   * - ``apb_clk``
     - 216
     - 58
     - 304.7 to 312.4 (tree)

The registers on port paths lie within -6.8 and +7.5 ps of the mean arrival at SS, and within
-2.6 and +3.0 ps at FF (the sign-off bound is 50 ps). The slowest clock slew at a register is
53.7 ps at SS. The stage does not repeat exactly from run to run: the latency range moved by up
to 20 ps between runs of the same inputs.

Repair and hold buffers
-----------------------

The first complete run needed 7,353 hold buffers and 9,117 more buffers at global route. We
read the repairs stage by stage and changed three things, judged at global route and after
detailed routing:

- The layout tool's repairs buffer nets over the tiles against crosstalk, which no limit asks
  for. Turning that off took the global-route buffers from 9,117 to 65.
- Hold repair at global route added over 5,000 buffers, because the global routes put the clock
  leaves up to 100 ps further apart than extraction does. Hold is now repaired on extracted
  wires after detailed routing, where the tree reads as it will at sign-off.
- Most hold padding is at the ``smp_data`` input registers, whose least input delay is 0 at the
  mean clock arrival. They need 30 to 40 ps at FF, five plain buffers each. The kit's delay
  cells (HB1xp67 to HB4xp67) are let in for hold repair alone, since setup repair took them for
  small buffers on a port when they were let in everywhere.

.. list-table::
   :header-rows: 1

   * - run
     - hold cells
     - other buffers at global route
     - area (um2)
     - setup at SS, routed (ps)
     - hold at FF, routed (ps)
   * - first complete run
     - 7,353
     - 9,117
     - 49,041
     - 120.8
     - 7.1
   * - crosstalk cures off
     - 8,871
     - 65
     - 48,055
     - 72.4
     - 5.9
   * - hold repaired after routing
     - 6,963
     - 65
     - 47,868
     - 71.8
     - 11.0
   * - delay cells for hold, 30 ps setup margin (final)
     - 1,810
     - 65
     - 47,446
     - 120.3
     - 9.6

Setup repair keeps 30 ps in hand (10 ps at first). The tool sizes all cells for area before
routing, which cost up to 60 ps of setup slack in the runs with 10 ps.

Routing
-------

The tile's final abstract leaves its five M6 bands open, and the top routes 891 M6 segments
over the tiles in them. Global routing on M2 to M7 ended with no edge over its raw capacity
until the denser power grid below. With it, one edge at (267.9, 45.6) over tile 2, where only
the bands and M7 are free, ends two tracks over (1.0% of the die above 100% of what detailed
routing can fill); detailed routing found its way there. The first detailed route
left 1,883 violations, 1,702 of them on M4 at the pins of the four mirrored (west) SRAMs and
none at the east ones. The mirrored SRAMs' pins lay on an M5 track, so the router dropped vias
onto the pins, inside the SRAM, and their M4 patches broke spacing and end-of-line rules to the
SRAM's own supply bars, 0.048 um behind the pins. Two fixes cured it:

- Each west SRAM is moved 16 nm west, so that the nearest M5 track lies 8 nm outside its pin
  edge, as place_macro leaves it at the east SRAMs.
- A 0.3 um strip of M5 behind each SRAM's pins is obstructed, so that no via lands inside.

A few sample pins also sat against the M5 supply straps that reach the north edge, and their
wires shorted to VDD. Pins on the north edge now keep clear of the strap pairs. The ordered pin
groups of the placement record did not fit between the straps, so each channel's sample pins
keep their region on the north edge without an order.

Timing repair after detailed routing routes the changed nets again and left a few markers at
the SRAM pins. One more pass of the router clears them. The final route has no violation, no
antenna fault and no open.

Power grid
----------

The first whole sign-off run failed static IR drop: 3.15% on VDD (22.1 mV at the pins of tile
3) and 3.62% on VSS, against 2% for the top. M7 and M8 have 0.4 ohm a square, and each tile
draws 10 mW through the M7 straps onto its M6 pins. Solving the grid with the tiles and SRAMs
alone gave 2.85% for the old grid, and these variants:

.. list-table::
   :header-rows: 1

   * - M7 width / pitch (um)
     - M8 width / pitch (um)
     - VDD drop
     - VSS drop
   * - 0.544 / 21.6
     - 1.6 / 21.6
     - 2.85%
     - 2.63%
   * - 1.6 / 21.6
     - 1.6 / 21.6
     - 2.47%
     - 2.36%
   * - 0.544 / 10.8
     - 1.6 / 21.6
     - 2.10%
     - 1.88%
   * - 0.544 / 5.4
     - 2.0 / 10.8 (final)
     - 1.36%
     - 1.27%

The final grid has M7 straps at 5.4 um and M8 straps of 2 um at 10.8 um. M9 width made no
difference, since sign-off feeds each net over its M9 pins.

Timing
------

Timing is with the sign-off SDC in func, SS and FF each in a session of its own.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at SS (ps)
     - setup at FF (ps)
     - hold at FF (ps)
   * - clock tree, placement wires
     - 117.4
     - 23.6
     - 265.7
     - 2.4
   * - global route (hold not yet repaired)
     - 105.7
     - 15.3
     - 259.8
     - -2.8
   * - final, extracted
     - 120.3
     - 36.0
     - 272.9
     - 9.6

.. list-table:: Paths of the final layout, extracted (ps)
   :header-rows: 1

   * - paths
     - setup at SS
     - hold at SS
     - hold at FF
   * - feeder to tile ``feed_window``
     - 447.7
     - 122.5
     - 38.7
   * - slice to tile ``ctl_*`` / ``cfg_*``
     - 204.1 / 202.2
     -
     -
   * - SRAM write (data, mask, address, enable)
     - 601.5
     - 105.6
     - 13.2
   * - SRAM read address and enable
     - 204.2
     - 99.1
     - 16.5
   * - SRAM read data to the read register
     - 566.5
     - 201.0
     - 192.6
   * - exchange, ``xe_code_out`` to ``xw_code_in``
     - 320.7
     - 208.3
     - 93.6
   * - APB ports
     - 228.8
     -
     -
   * - ``apb_clk`` registers
     - 481.4
     - 36.8
     - 9.6
   * - ``code_out``
     - 348.7
     -
     -

On the SRAM hold that review finding R6 is about, the earliest read data reaches a read
register clocked from the same gate at FF::

    8.5  225.9 ^ chan[0].u_channel.u_feeder.u_sram_west.u_macro/rclk (fakeregfile_128x64)
  196.2  422.1 v chan[0].u_channel.u_feeder.u_sram_west.u_macro/rdata_out[54] (fakeregfile_128x64)
    2.1  248.6 ^ chan[0].u_channel.u_feeder.read_word[54]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         192.6   slack (MET)

GDS and views
-------------

``make top-gds`` merges the kit's cell GDS and the tile's own GDS with the final DEF in
KLayout: 375 cells and 1,393,449 vias on V2 to V5. The SRAM has no layout and is let through
the merge as an empty cell. ``make top-views`` writes the hand-off views into
``build/denc_top/views`` (not committed): the abstract, the final netlist with its SPEF and
SDC, and Liberty at SS, TT and FF, each corner in a session of its own and from the SDC
without its ``set_driving_cell`` lines.

Flat timing
-----------

``make top-flat`` times the top's final netlist and SPEF with the routed netlist of the tile
and its SPEF, read at each of the eight copies, in func and shift at SS and FF. It stops on a
file it cannot read, on a loaded net without parasitics and on negative slack. The 71 drivers
without parasitics are outputs with no load (unused carry outputs of adders and three buffers).
Given a tile run folder that does not exist, it stopped::

    [ERROR ORD-2008] cannot read build/denc_top/no_such_run/layout/final.v: No such file or directory (os error 2)
    make: *** [flow/denc_top.mk:181: build/denc_top/flat/func_SS.rpt] Error 1

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - paths
     - setup at SS
     - hold at SS
     - hold at FF
   * - exchange, tile 2c to tile 2c+1 (R5)
     - 323.2
     - 203.6
     - 92.3
   * - exchange back, tile 2c+1 to tile 2c
     - 572.7
     -
     -
   * - mute and mode into the tiles (``ctl_*``)
     - 206.3
     - 183.7
     - 89.8
   * - SRAM write (R6)
     - 601.5
     - 105.6
     - 13.2
   * - SRAM read (R6)
     - 566.5
     - 201.0
     - 192.6
   * - whole design, func
     - 38.3
     - 26.8
     - 5.6
   * - whole design, shift
     - 206.3
     - 26.8
     - 5.6

The worst flat setup path lies inside tile 5 (``glitch[0]`` fall to correction), as in the
tile's own timing. The worst flat hold is ``smp_data[382]`` into its input register: flat, the
mean clock arrival takes in the tiles' registers too, and so moves the port budgets.

Sign-off
--------

The whole sign-off reads the final DEF and the merged GDS, the tile's final views and GDS
(vouched for by the tile's own run), and the run-time SRAM view without power groups as the
SRAM's Liberty, so that the 3 mW per SRAM of [power] is its whole load (review finding R9).

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - failed
     - cause and fix
   * - 1
     - first grid
     - structure, ir, record
     - ``apb_pwdata[31:16]`` are unread, as the register map defines no bits there (listed under
       [[allow]]). IR drop 3.15% on VDD and 3.62% on VSS (denser M7 and M8). No row in
       ``runs/signoff.csv`` yet (``--record``).
   * - 2
     - dense grid
     - electrical
     - ``apb_pwdata[7]`` and ``[13]`` met logic with no port buffer: setup repair had rebuilt the
       gates behind them and taken their buffers. The ECO stage puts a buffer back on every
       input port whose net meets anything but one buffer (41 ports).
   * - 3
     - after the ECO
     - none
     - 28 checks pass; the verdict is OPEN for ``levels`` alone

In every run ``levels`` stays open, because the tile's own run says OPEN (its IR drop is on the
tile's list of open items). The top has no failing item, so it adds no row to the list of open
items. The last lines of run 3::

    PASS  drc          3 of 3 items passed, 2145 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail denc_tile: build/signoff/denc_tile/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN denc_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Figures of run 3:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF (ps)
     - 120.6 / 226.5 / 282.3
   * - setup slack, shift SS (ps)
     - 222.0
   * - hold slack, func and shift SS / TT / FF (ps)
     - 35.1 / 21.7 / 9.3
   * - clock latency, mean (ps)
     - 368.7
   * - port registers off the mean, worst (ps)
     - 6.9
   * - clock slew at TT, worst (ps)
     - 31.7
   * - static IR drop
     - 1.77% (12.4 mV)
   * - power (mW)
     - 117.8, of which 104.2 in the tiles and SRAMs
   * - router markers / DRC markers judged
     - 0 / 0 (186,795 in rules that stock blocks break)
   * - LVS
     - pass
   * - placed cells / cell area (um2) / utilization
     - 25,578 / 3,361 / 53.5%
   * - wire length (m)
     - 0.518

Not done or not checked
-----------------------

- The bumps of the package are not specified, so sign-off feeds each supply over all of its M9
  straps. With real bumps the drop on M9 comes on top.
- The stage runs of clock tree and repair do not repeat exactly, as recorded for the first
  clock tree.
- Hold in the flat timing is 5.6 ps at FF on an input port, with port budgets that follow the
  flat mean clock arrival. The tile's own margin of 5 ps for flat timing was not needed inside
  the tiles.
- The ECO stage puts back port buffers that setup repair removed. The stages before it do not
  yet tell repair to keep them, since that change would restart every stage.
- SRAM paths are timed with the SRAM's typical view, derated by 10%.
