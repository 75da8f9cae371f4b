Spare cells of release 1.4
==========================

Release 1.4 places clusters of spare cells in the tile and in the top's own logic, right after
global placement (``flow/common/spares.tcl``, plan in the design plan, Spare cells). A cluster
holds a clock gate, two scan flops behind it, 15 logic gates with their inputs tied low, four
tie-low cells and a tie-high cell: 24 cells and about 2.8 um2. The tile has 8 clusters and the
top 20. Four decisions came out of the trial builds of the two levels, each made in the main
build folder from the committed scripts of the moment.

Clock gate enable
-----------------

The plan first tied each cluster's clock gate enable low, so that the spare flops would not
switch. Two checks objected.

- The tile's placement check (``check_constrained``) listed the 16 spare flops as unclocked
  register pins: the layout tool's timer passes no clock through a gate whose enable is tied
  low.
- Sign-off's equivalence check of the tile failed (``tile-signoff`` on the first tile layout)::

    ERROR equiv        4 of 5 items passed, 50 s
        error registers: 8 of 3301 registers' next states are undecided: spare_c00_01,
        spare_c01_01, spare_c02_02, spare_c03_02, spare_c04_02 and 3 more

  A flop that holds its state has no counterpart in the RTL, and the check cannot decide it.
  With the flops' clock pins tied low as well (the DEF edited in a scratch copy) the same 8
  registers stayed undecided.

With the enable tied high by the cluster's tie-high cell (the DEF edited the same way), the
check passed, 5 of 5: a flop that loads its tied-low D on every edge is a constant. The flow
then also sees the clock at the spare flops. Commit 7c82643 ties the enable high, and the
placement check now counts the spare flops among the clocked registers. The price is the
clock power of the gate and its two flops.

Where a cluster goes
--------------------

Cluster centres come from k-means over the level's logic cells at global placement, port
buffers left out. On the first top build a centre fell on tile 3, and detailed placement spread
that cluster's cells along the ``code_out`` strip. Each centre now moves to the logic cell
nearest it before the cells are created.

.. list-table:: Spare cells on the routed layouts of the first 1.4 build (``make check-spare-distance``)
   :header-rows: 1

   * - level
     - clusters, cells
     - share of cells
     - share of cell area
     - distance from a logic cell, median and largest
   * - tile
     - 8, 192
     - 1.02% of 18,869
     - 0.75% of 2,970 um2
     - 8.3 um, 21.9 um
   * - top
     - 20, 480
     - 1.93% of 24,917
     - 1.61% of 3,432.5 um2
     - 10.2 um, 81.2 um

The top's largest distance belongs to the scan input buffers on the west edge, and one top
cluster sits in the ``code_out`` strip, where it is nearest to only 42 logic cells.

Utilization and timing
----------------------

.. list-table:: Utilization with and without spare cells
   :header-rows: 1

   * - level
     - floorplan, without and with
     - placed and routed, without and with
   * - tile
     - 57.05%, 57.50%
     - 59.30%, 59.76%
   * - top
     - 51.97%, 52.03%
     - 53.28%, 53.34%

The tile signs off at +26.7 ps of setup at SS (1.3: +39.0 ps) and +6.3 ps of hold at FF. Its
worst hold path runs from a spare flop's QN into the next flop's SI on its chain, so the spare
flops are timed and repaired like every other chain hop.

Power
-----

Over the full-load window of the first build the spare cells drew 0.035 mW in each tile and
0.044 mW at the top, almost all of it the clock of the gates and flops (leakage at TT is under
0.001 mW). With them the top's own cells drew 17.324 mW, 1.13% over release 1.3's 17.13 mW,
against an allowance of 1%; without them 17.281 mW (+0.89%). The tiles were within the
allowance either way (98.855 mW with spare cells, +0.51%).

At the top, ten of the 20 gates had taken ``dac_clk`` from their nearest design gate. Every
top gate now takes ``apb_clk`` (``spare_clock`` in the top's settings), where its flops switch
at a tenth of the rate. A metal fix in the ``dac_clk`` domain moves the gate's clock pin to the
nearest ``dac_clk`` leaf net. The tile has only ``dac_clk``. The second build of the top, with
the same tile, gave:

.. list-table:: Top's own power over the full-load window, mW
   :header-rows: 1

   * - class
     - 1.3
     - 1.4, first build
     - 1.4, spare gates on ``apb_clk``
   * - spare cells
     -
     - 0.044
     - 0.009
   * - clock tree buffers
     - 3.130 (270)
     - 3.073 (280)
     - 2.861 (240)
   * - flops
     - 7.942
     - 8.080
     - 7.968
   * - repair buffers
     - 0.495
     - 0.559
     - 0.440
   * - hold and delay cells
     - 0.132
     - 0.180
     - 0.190
   * - total
     - 17.127
     - 17.324
     - 16.829
   * - total without spare cells
     -
     - 17.281
     - 16.820

The change itself saves 0.035 mW. The rest of the fall, about 0.46 mW, comes from the tree and
the repair buffers of this layout: the APB sinks of the spare gates changed the tree builder's
clustering, and it built 40 fewer buffers. We take that part as layout variation and did not
trace it further. The top's APB tree latency rose from about 305 to about 383 ps after the
tree, with the WEIGHT(c) groups still inside the spread of the other APB groups.
