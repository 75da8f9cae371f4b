Tile sign-off with the south VDD strap
======================================

The first whole sign-off of the routed tile failed only on ``ir``: VDD dropped 1.23% against
the tile's 1%, along the south edge, where the code registers draw the most current and the
first VDD strap on M6 stood 14 um above the core. We added one VDD strap on M6 in the south
margin, mirroring the VSS strap in the north margin, rebuilt the tile from the power grid on
in a clean clone of commit 8bb9d65, and ran the whole sign-off with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - before (commit ba1975b)
     - after (commit 8bb9d65)
   * - IR drop VDD
     - 1.23%
     - 0.75%
   * - setup slack, func SS
     - 38.4 ps
     - 31.1 ps
   * - hold slack, func FF
     - 6.8 ps
     - 4.9 ps
   * - power at TT
     - 10.03 mW
     - 10.03 mW
   * - placed cells, utilization
     - 19,465, 62.1%
     - 19,501, 62.1%
   * - DRC, LVS, router violations
     - 0, 0, 0
     - 0, 0, 0

Every check passed but one: ``ir`` failed only because the pending row of the old miss no
longer had anything under it, so the row was removed. ``lock`` was not applicable in the
clone, which has no locked files beside it; it passes in the project.

Excerpt of the report::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  equiv        5 of 5 items passed
    PASS  crossings    2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       10 of 10 items passed
    PASS  power        3 of 3 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/drop/VDD: nothing fails under the pending row denc_tile:ir:drop/VDD: remove the row
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed

The hold slack at FF is thin. Flat timing at the top can take a few picoseconds from it, so
the hold margin of the tile's repair is the next thing to raise if the top's flat run shows a
miss.
