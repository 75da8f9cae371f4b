Release 1.4
===========

Release 1.4 is commit f553936, the commit that adds this record. We cloned commit 23ca678 into an empty folder
beside a copy of the locked limits, with an empty ``build/``, and ran ``make signoff`` once,
without a stop, to exit 0. Commit 23ca678 holds every input of the layouts, sign-off and checks
of 1.4; the commits after it up to the release commit change documents, run records, pictures
and ``runs/signoff.csv`` as the sign-off runs recorded it. In the same clone we then ran the
release run of the tile and of the top, each into a folder of its own, moved the clone to the
release commit and ran ``make handoff`` again, so that the manifests name it::

    Hand-off of denc_top at commit f553936
    denc_top.gds     top-gds    build/denc_top/denc_top.gds          e2410f74b80d866f...
    denc_top.lef     top-views  build/denc_top/views/denc_top.lef    551515ef49d7f68d...

.. list-table:: Runs
   :header-rows: 1

   * - step
     - command
     - time
     - verdict
   * - both levels to GDS, sign-off, views, flat timing, reports, checks, hand-off
     - ``make signoff`` at 23ca678
     - 36 minutes (00:49 to 01:25)
     - exit 0
   * - tile sign-off in ``make signoff``
     - ``signoff run signoff/denc_tile.toml --record``
     -
     - SIGNOFF PASS, 27 passed
   * - top sign-off in ``make signoff``
     - ``signoff run signoff/denc_top.toml --record``
     -
     - SIGNOFF PASS, 29 passed, ``goals`` included
   * - tile release
     - ``signoff run signoff/denc_tile.toml --release``
     - 5 minutes (01:30 to 01:35)
     - SIGNOFF PASS, 28 passed, ``record`` included; mutants by the main testbench 30 of 30 and 15 of 20 in control
   * - top release
     - ``signoff run signoff/denc_top.toml --release``
     - 17 minutes (01:35 to 01:52)
     - SIGNOFF PASS, 30 passed, ``levels``, ``goals`` and ``record`` included; mutants 30 of 30 and 19 of 20
   * - CI from a clean clone of 23ca678 with an empty HOME, beside ``make signoff``
     - ``.ci/run``
     - 8 minutes (495 s)
     - exit 0

The final DEFs of both levels in the clone equal, byte for byte, those of our working build of
the same inputs. ``signoff/pending`` is empty, ``tb/`` equals the locked testbench, and both
LEFs of the hand-off set equal those of release 1.3 line for line.

Figures
-------

From the clone's reports (``build/signoff/*/report.json``, ``build/checks``,
``build/denc_top/flat``, ``hold_cells`` and ``sram_timing``):

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup at SS
     - +26.7 ps
     - +176.7 ps, ``chan[1]`` mode into tile 2; APB read path +247.7 ps
   * - hold at FF, func and shift
     - +6.3 ps
     - +8.6 ps
   * - flat timing, setup at SS and hold at FF
     - inside each tile +6.3 ps
     - +26.8 ps and +6.3 ps
   * - SRAM paths, estimates
     -
     - setup +221.8 ps (read address, SS), hold +10.2 ps (write data, FF)
   * - hold and sized cells
     - 134 and 303 (13 on scan shift)
     - 989 and 34 (973 hold cells on ``smp_*``, 10 on scan shift)
   * - static IR drop
     - 0.63%
     - VDD 1.56%, VSS 1.31%; both levels added 2.19%
   * - full-load window, like for like
     - 98.84 mW for eight tiles (98.56 without spare cells)
     - 16.83 mW (16.82 without spare cells)
   * - partial and idle against full load
     - 52.5%, 2.3% of 115.67 mW
     -
   * - per-channel workload
     - 98.92 mW
     - 16.79 mW
   * - gated share, SLVT share
     - 99.7%, 11.2% (11.3% without spare cells)
     - 98.8%, 1.3%
   * - utilization at the floorplan, without and with spare cells
     - 57.05%, 57.50%
     - 51.97%, 52.03%
   * - spare cells, largest distance from a logic cell
     - 192 in 8 clusters, 21.9 um
     - 480 in 20 clusters, 70.3 um
   * - WEIGHT(c) clock at FF, final layout
     -
     - 230.5 to 231.4 ps against 220.5 to 233.9 ps for the other APB groups
   * - placed cells
     - 18,869
     - 24,801
   * - scan chains
     - 4 of 4, 3,309 flops, 16 spare
     - 41 of 41, 4,965 flops, 40 spare
   * - mutants, whole run
     - 30 of 30, 20 of 20 (15 of 20 by the main testbench alone)
     - 30 of 30, 19 of 20 (survivor ``fetch_live`` of a feeder)

Every project check passed: four-state reset, gated share, Vt, top floorplan (channels
9.996 um), latency (16 cycles), scan shift of both levels, IR sum, power ratios, power classes,
spare distance, hand-off LEF and hand-off timing. No log of the flow, flat timing, the reports,
the checks or the hand-off holds STA-3438.

Against 1.3
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
   * - top setup at SS, worst path
     - +69.8 ps, ``smp_valid[3]``
     - +176.7 ps, ``chan[1]`` mode into tile 2
   * - tile setup at SS
     - +39.0 ps
     - +26.7 ps
   * - hold at FF, tile and top
     - +6.9 ps, +6.5 ps
     - +6.3 ps, +8.6 ps
   * - eight tiles and top's own, full load
     - 98.35 mW, 17.13 mW
     - 98.84 mW (+0.5%), 16.83 mW (-1.7%)
   * - hold cells, tile and top
     - 301 and 70 sized; 570 and 36 sized
     - 134 and 303 sized; 989 and 34 sized
   * - APB port skew at SS
     - 16.3 ps (WEIGHT(1) late)
     - 6.1 ps

The tile's setup margin fell by 12.3 ps with the spare cells in its placement. Its worst hold
path runs from a spare flop into the next flop of its chain. The top's hold cells rose on the
sample inputs, as the run record "Input stage of the feeder in release 1.4" explains, and the
tile's hold repair sized more buffers into delay cells than it added (the sum rose from 371 to
437); both levels stay within their power allowances.

Verdicts of the release runs::

    SIGNOFF PASS denc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS denc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Checks of 1.4 seen to fail
--------------------------

Each check that 1.4 adds to the flow was run once on a bad input, in scratch copies outside the
build:

- The tile's floorplan with a planned utilization of 55% stops: ``the cells need 57.50% of the
  frozen core, over a point above the planned 55%``.
- The top's floorplan with one line (``apb_paddr[3]``) taken out of the pin table stops:
  ``pin table: 1 ports have no place, such as apb_paddr[3]``.
- The APB register group check of the top's timing report, run on the final layout of release
  1.3 at SS, stops on the group count (three ``chan_weight`` groups there, channel 0 under its
  1.2 names). Its table shows the fault that it is meant to find: ``chan_weight[1]`` at
  160.4 ps and ``chan_weight[2]`` and ``[3]`` at 138.3 ps, against 141.9 to 152.2 ps for the
  other groups.
- The placement check counted 24 spare flops against 16 planned while it took the clock gates
  for flops, and listed the 16 unclocked spare flops while the enable was tied low.
- The spare cell checks (chains, scan shift, gated share, Vt, floorplan, power classes and the
  spare distance) each fail on the layouts of release 1.3, which have no spare cells, and the
  spare distance on a DEF with one cluster removed.

Not run
-------

The pictures were drawn from the clone's final DEFs by the commands of ``make
top-route-image``, ``top-spare-image`` and ``tile-spare-image``, run by hand, since the clone's
build was still in use by the release runs.
