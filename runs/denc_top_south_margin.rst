South margin of the top
=======================

The top's whole sign-off of commit 555397c failed only ``ir``, with 3.80% of drop on VSS in the
bottom row. The top's core was its die, so the bottom row's VSS rail lay on the south edge.
That edge also carries the 2,464 ``code_out`` pins on M5, and the grid builder stopped every M5
strap under the tiles about half a micron short of the edge to clear them. Of the 72 VSS straps
that cross the code strip, none reached the edge rail, which met the grid only at the ten
straps in the channels between tiles. Hold buffers placed in that row saw the whole drop.

We moved the core two rows (0.54 um) up from the south edge and left the die outline around it,
so the core keeps its 52% size and the first rail is VSS at 0.54 um, where all 72 straps land.
The die grows to 769.99 x 115.83 um. The same build moved the layout tool's own commands into
``tools/layout_hooks.tcl`` and restarted the top from its floorplan (about four minutes).

.. list-table::
   :header-rows: 1

   * - figure
     - core at the die edge (555397c)
     - core 0.54 um up (800b50f)
   * - VSS vias from M2 to M5 on the lowest rail
     - 10
     - 72
   * - static IR drop, VDD
     - 1.56%
     - 1.84%
   * - static IR drop, VSS
     - 3.80%
     - 1.39%
   * - IR drop of both levels added
     - 4.55%
     - 2.59%
   * - setup slack, func SS
     - +49.0 ps
     - +135.4 ps
   * - hold slack, FF
     - +9.6 ps
     - +10.5 ps
   * - placed cells, utilization
     - 27,986, 53.6%
     - 26,472, 53.5%
   * - power at TT
     - 118.1 mW
     - 117.6 mW

Top report of the run on 800b50f::

    PASS  ir  ...  drop/VDD: 1.837 % (at most 2), 12.9 mV at _23008_ (90.207, 86.13)
                   drop/VSS: 1.3859 % (at most 2), 9.7 mV at _23009_ (90.342, 85.32)
    FAIL  ir  ...  pending/drop/VSS: nothing fails under the pending row denc_top:ir:drop/VSS: remove the row
    PASS  drc          3 of 3 items passed, 2460 s
    PASS  levels       1 of 1 items passed, 0 s

That run's only failure was the pending row of the old drop, which had nothing left under it.
The row and the IR sum's row were removed, and the next whole runs come from ``make signoff``
in a clean clone (below). The worst drop now sits on VDD beside the first SRAM pair's feeder,
in the north strip, 0.16 points under the limit.

The clock tree stage was run three more times from the same database at four threads, and
wrote the same DEF each time.
