Sign-off of both levels from a clean clone
==========================================

We built both levels from a clean clone of commit 555397c, with the locked limits beside it,
the tile with its south VDD strap: ``make tile-gds tile-views`` (the same layout as the earlier
clone of commit 8bb9d65), the tile's whole sign-off, then ``make top-gds top-views``, the top's
whole sign-off, ``make top-flat`` and the project's quick checks. Both sign-off runs used
``--record``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - failed
   * - ``denc_tile``
     - SIGNOFF PASS, 26 checks passed
     - none
   * - ``denc_top``
     - SIGNOFF FAIL, 28 checks passed, ``levels`` among them
     - ``ir`` on VSS

Top report, last lines::

    FAIL  ir           1 of 2 items passed, 1167 s
            fail drop/VSS: 3.7956 % (at most 2), 26.6 mV at hold14315 (621.567, 0)
    PASS  routing      6 of 6 items passed, 1283 s
    PASS  drc          3 of 3 items passed, 2178 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL denc_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The drop is confined to the bottom row. Along y = 0 the VSS pins read 11 to 27 mV over most of
the width, while every row above reads under 1.2 mV. The top's core is its die, so the bottom
rail lies on the die edge, and the grid joins it to the M5 straps only near x = 300 and 500 um.
The earlier build in the project's own build folder placed no loaded cell in that row and read
1.77%, so the figure moves with the placement of hold buffers. The cure is in the grid or the
floorplan (join the edge rail, or keep the bottom row free of logic), and needs a new run of
the top. It is listed as open.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup slack, func SS (ps)
     - 31.1
     - 49.0
   * - setup slack, shift SS (ps)
     - 2,793
     - 155.2
   * - hold slack, FF (ps)
     - 4.9
     - 9.6
   * - clock skew, latency (ps)
     - 6.1, 170
     - 23.3, 389
   * - static IR drop
     - VDD 0.75%
     - VDD 1.56%, VSS 3.80%
   * - power at TT (mW)
     - 10.03
     - 118.07, of which 104.23 in the tiles and SRAMs
   * - placed cells, utilization
     - 19,501, 62.1%
     - 27,986, 53.6%
   * - cells of all levels
     -
     - 150,143 (logic cells of the top and eight tiles)
   * - DRC and router violations
     - 0, 0
     - 0, 0

Flat timing of the top with the eight routed tiles and their parasitics (``make top-flat``)::

    flat func at SS: setup 30.9 ps, hold 27.0 ps
    flat func at FF: setup 259.9 ps, hold 8.9 ps
    flat shift at SS: setup 140.8 ps, hold 27.0 ps
    flat shift at FF: setup 467.9 ps, hold 8.9 ps

Project checks on the same layouts: 99.7% (tile) and 98.8% (top) of flops behind clock gates,
SLVT 13.8% and 2.3% of cells, top utilization 53.4% with cells and macros, channels of
9.996 um, tiles in code order at R0 and SRAM pairs MY and R0.

Power of the testbench's runs on the routed netlists, with the parasitics that sign-off
extracted at TT (``make check-power-ratios``; 3,671 drivers left without parasitics in the
hierarchical link, so the figures are estimates)::

    workload: standard cells 93.683 mW (macros 34.327 mW, total 127.994 mW), activity on 100.0% of pins
    partial: standard cells 44.013 mW (macros 16.395 mW, total 60.394 mW), activity on 100.0% of pins
    idle: standard cells 5.586 mW (macros 3.224 mW, total 8.808 mW), activity on 100.0% of pins
    partial / workload 47.0% (at most 60%) pass
    idle / workload 6.0% (at most 15%) pass
