Tile synthesis at three tap counts
==================================

We synthesized the tile at the SS corner with the LVT, RVT and SLVT libraries for TAPS = 5, 7
and 9, each with ``make tile-synth TAPS=N BUILD=build/denc_tile/tapsN``. Registers keep their
RTL names and polarity, every flop maps to a cell that has a scan twin, and the three clock
gates of the RTL stay. The SDC is the sign-off one (1,000 ps, 30 ps setup uncertainty, 5%
derates, port budgets of the plan).

Results
-------

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - flops
     - SLVT
     - area (um2)
     - worst slack, estimate (ps)
     - worst slack, ideal wires (ps)
     - TNS, ideal wires (ps)
   * - 5
     - 12,206
     - 2,505
     - 12.8%
     - 1,822.9
     - 0
     - -122.8
     - -12,854
   * - 7
     - 14,568
     - 2,899
     - 16.5%
     - 2,181.1
     - 1
     - -149.5
     - -13,705
   * - 9
     - 16,956
     - 3,293
     - 18.5%
     - 2,554.1
     - 2
     - -131.3
     - -8,570

The first slack is synthesis's own estimate of the layout, with wires, clock tree and port
buffers. The second times the netlist with ideal clocks and wires by fan-out alone, before any
repair, which is far more pessimistic on the wide nets of the coefficient registers. Placement
is the judge (see the placement record): the TAPS = 9 netlist placed with 2 ps of slack.

Every tap count falls short of the 26,000 cells of the estimate, so TAPS = 9 comes nearest, as
the plan now takes it. SLVT stays well under the limit of 35% at every count.

Equivalence
-----------

``make tile-equivalence`` proved the TAPS = 9 netlist equal to the RTL, with ``scan_en`` held at 0
and ``dac_clk`` as the clock, in 17 s. The scan outputs are tied low in both, so nothing was
removed from either side. ``make tile-equivalence-placed`` proved the netlist after global placement
(scan flops, timing repair) equal to the same RTL in 16 s.

Not checked
-----------

- The cell counts above hold before scan, clock tree and repair.
- Equivalence with ``scan_en`` free was not tried. The proof says nothing on the test enable of
  the three clock gates.
