Power with every net annotated
==============================

The power ratios were estimates until now. The check linked both routed netlists with their
hierarchy in the open OpenROAD, where the tile's SPEF read into each tile instance did not join
the top's at the tile pins: 3,671 drivers stayed without parasitics and 3,180 were partly
annotated. We now link the netlists from Liberty alone in the layout tool, which keeps each
tile as an instance of its own, read the top's SPEF and then the tile's into each of the eight
tiles, and read power there. A net that crosses a tile pin then has both of its parts: the
code output ``tiles[0].u_tile/code_out[5]`` carries 0.130 fF of wire inside the tile and 0.221 fF
in the top, and the timer reports 0.351 fF.

The timer's annotation report cannot see a net that lacks only its part inside a tile (it
joins the top's part to the tile's loads directly), so the check also lists every tile pin with
the top's net on it and looks for both parts in the two SPEF files.

Runs
----

``make check-power-ratios`` at commit 13f6d3a on the layouts built from commit 27a6b79, with
sign-off's TT parasitics. Each workload run took about 1.5 minutes of simulation and 2 minutes
of power analysis.

.. list-table::
   :header-rows: 1

   * - figure
     - before (hierarchical link)
     - now
   * - drivers without parasitics, loaded nets
     - 3,671
     - 0
   * - partly annotated drivers
     - 3,180
     - 0
   * - tile pins whose net lacks a part in either SPEF
     - not checked
     - 0 of 6,968
   * - pins with activity from the run
     - 100%
     - 99.92% of 674,433
   * - standard cells, full load
     - 93.23 mW
     - 92.85 mW
   * - partial, share of full load
     - 46.9%
     - 47.0%
   * - idle, share of full load
     - 5.8%
     - 5.8%

Each failure was seen once, on a copy of the inputs in ``build/checks/power-bad``:

- the tile's SPEF named by a path that does not exist:
  ``power: SPEF build/checks/power-bad/missing/TT.spef is missing``, exit 2;
- a copy of the tile's SPEF without the net of port ``cfg_coef[54]``:
  ``no parasitics in the tile's SPEF for port cfg_coef[54]``, ``FAIL, nets without
  parasitics``. The timer's own report still read 0 unannotated drivers there;
- a copy of the workload's dump without the tiles' signals:
  ``activity on 11.87% of 674433 pins``, ``FAIL, activity on less than 95% of pins``.

Not checked
-----------

- The SRAM's power stays the 3 mW each that sign-off assumes; totals with it are estimates.
- The 510 pins without activity from the dump are clock pins whose activity comes from the
  clock's definition; they were not listed one by one.
