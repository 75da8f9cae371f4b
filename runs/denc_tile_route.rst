Tile from placement to routed GDS and sign-off
==============================================

We took the placed tile through scan stitching, the clock tree, global and detailed routing
and fill to a GDS, wrote its views for the top and ran the whole sign-off on it. The stages
are ``make tile-stitch``, ``tile-cts``, ``tile-grt``, ``tile-route``, ``tile-final`` and
``tile-gds``, then ``tile-views`` and ``tile-signoff``. From the clock tree on, every stage
times and repairs SS and FF together, with the SDC read again once the tree is built so that
the port budgets count from the mean clock arrival.

.. image:: ../doc/images/denc_tile_route.png

Scan chains
-----------

The 3,293 scan flops are split by height into four bands, chain 0 at the top, and each band
is walked in 28 columns, down one and up the next. Every flop inverts, so the output port
cell of a chain of odd length is an inverter, and every chain puts out its input unchanged,
its length in cycles later. ``make tile-scan-check`` traces each chain port to port in the
final database and counts the inversions.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - output port cell
   * - 0
     - 823
     - inverter
   * - 1
     - 823
     - inverter
   * - 2
     - 823
     - inverter
   * - 3
     - 824
     - buffer

``scan_en`` reaches its 3,296 SE pins (the flops and the three clock gates) through 192
buffers and inverters, at a fanout of 44 at most. Stitching cost 10 ps of setup at placement
(+2.1 to -8.0 ps under ideal clocks), because each QN now also drives a wire to the next flop.

Clock tree and repair
---------------------

The tree was built with BUFx12-class buffers (BUFx24 at the roots), clock wires estimated on
M5, a skew bound of 30 ps and a slew aim of 45 ps at SS. It has 83 buffers and a latency of
182 to 187 ps at SS. The three clock gates sit near the root, so the tree builder warns that
the clock reaches them 137 ps before the last register. Their enables still meet setup.

The scan enable is left free in the flow, where the SDC holds it low, so that hold repair also
covers the shift paths into SI. Most of the 894 hold buffers of the clock tree stage went
there, on direct QN to SI connections. Repair aims at 10 ps of setup and hold slack.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold FF (ps)
     - cell area (um2)
     - note
   * - after stitching, ideal clocks
     - -8.0
     -
     - 2,943
     - placement estimate
   * - clock tree and repair
     - 26.0
     - 9.1
     - 3,032
     - 894 hold buffers
   * - global route and repair
     - 27.6
     - 10.0
     - 3,042
     - 74 more hold buffers, no overflow
   * - detailed route, extracted
     - 34.0
     - 7.9
     - 3,042
     - no router violation
   * - sign-off
     - 38.4
     - 6.8
     - 3,019
     - taps not counted

The first layout repaired hold to 5 ps and left 5.7 ps at sign-off, about what flat timing at
the top may take from a block. We raised the hold margin to 10 ps and routed again from the
clock tree on:

.. list-table::
   :header-rows: 1

   * - hold margin
     - hold buffers
     - hold FF at sign-off (ps)
     - setup SS at sign-off (ps)
     - cell area (um2)
   * - 5 ps
     - 732
     - 5.7
     - 40.2
     - 3,006.5
   * - 10 ps
     - 968
     - 6.8
     - 38.4
     - 3,019.2

Global routing eased M2 by half, M3 by 0.3 and M4 to M6 by 0.2, and ended without overflow.
The tightest spot is under the clock pin, at 91% of what detailed routing can fill. Detailed
routing was clean after five iterations. Fill placed 66,641 filler cells in all three
thresholds, so that every row is covered and the taps stay.

Sign-off
--------

The whole run on the final layout ended ``SIGNOFF OPEN``, with ``ir`` as the one open item.
Everything else passed: timing in both modes at all three corners, clocks, electrical,
equivalence and RTL with ``scan_en`` held at 0, gate simulation, placement, routing, DRC (no
marker in the judged rules) and LVS. The run before it, on the layout with 5 ps of hold
margin, failed ``ir`` alike and ``record``, which needs a first recorded run.

::

    OPEN  ir           1 of 2 items passed, 762 s
            fail drop/VDD: 1.2326 % (at most 1), 8.63 mV at clkbuf_0__03296_ (42.174, 2.43)
    SIGNOFF OPEN denc_tile (not signed off): 25 passed; open: ir; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack func SS, TT, FF (ps)
     - 38.4, 148.4, 178.6
   * - hold slack func SS, TT, FF (ps)
     - 26.8, 15.0, 6.8
   * - setup and hold slack shift, SS and FF (ns)
     - 2.79, 0.0068
   * - clock latency SS, TT, FF (ps)
     - 171, 128, 103
   * - clock skew, port skew (ps)
     - 6.0, 3.2
   * - clock pin slew at TT (ps)
     - 32.3
   * - power at TT (mW)
     - 10.03 (clock 1.28, leakage 0.04)
   * - IR drop VDD, VSS
     - 1.23%, 0.73%
   * - DRC, router, LVS faults
     - 0, 0, 0
   * - placed cells (no taps, no fill)
     - 19,465
   * - cell area (um2)
     - 3,019.2
   * - utilization
     - 62.1%

The drop on VDD is 8.6 mV (1.23%) against the tile's 1%, along the south edge. The M6 straps
stand in pairs between the top's bands with VSS below VDD, so the first VDD strap is 14 um
above the core's south edge, and the south rows, which hold the code registers and draw the
most current (0.84 mW in the bottom 4 um), are fed only through the M5 straps. VSS has a strap
in the north margin and drops 0.73%.

We tried one more VDD strap in the south margin, mirroring the north VSS strap, with a copy of
the grid script in ``build/denc_tile/trial_pdn`` and the rest of the flow unchanged:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
     - setup SS (ps)
     - hold FF (ps)
   * - as floorplanned
     - 1.23%
     - 0.73%
     - 38.4
     - 6.8
   * - VDD strap in the south margin
     - 0.69%
     - 0.75%
     - 31.1
     - 4.9

The strap belongs in the power grid of the floorplan, and it adds a VDD pin on M6 that the top
must join, so the drop is listed as open until the grid is changed. Placement differs with
the grid, which moves the slacks by a few picoseconds.

Views for the top
-----------------

``make tile-views`` writes the abstract and one Liberty view a corner to
``build/denc_tile/views``: ``denc_tile.lef`` and ``denc_tile_SS.lib``, ``_TT.lib`` and
``_FF.lib``. Each view is written in a session with its corner alone, from the tile SDC
without its ``set_driving_cell`` lines and with the clocks propagated. The abstract blocks
M1 to M6 over the die but leaves the five M6 bands free, and VDD and VSS are pins on M6
alone.

Not checked
-----------

- Paths from ``scan_en`` are not timed, since it has no input delay. The chains themselves
  are traced here and shifted in simulation by the project's ``check-scan``.
