Whole sign-off by make signoff from a clean clone
=================================================

We cloned commit 27a6b79 into an empty folder, with the locked limits beside it, and ran
``make signoff`` once (100 minutes, exit 0). It built the tile from RTL to GDS and views, ran the tile's whole
sign-off, built the top to GDS and views, ran the top's whole sign-off, flat timing and the
project's own checks. Both sign-off runs recorded their figures, which equal those committed
in ``runs/signoff.csv``. The tile's and the top's final DEFs are byte for byte those of the
project's own build folder.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - minutes
   * - tile to GDS, views, scan trace
     - 4 chains traced port to port
     - 2
   * - tile sign-off
     - SIGNOFF PASS, 26 passed
     - 15
   * - top to GDS and views
     - no router marker
     - 4
   * - top sign-off
     - SIGNOFF PASS, 29 passed, ``levels`` and ``drc`` among them
     - 45
   * - flat timing, func and shift at SS and FF
     - setup +30.9 ps (SS), hold +8.9 ps (FF)
     - 2
   * - project checks
     - all pass
     - 40

Last lines of the tile's report::

    PASS  mutants      2 of 2 items passed, 880 s
            note: control: 75.0% by the design's own bench alone, which is what binds at a release
            note: survivor 90 (control): rtl/denc_tile.v:67: ctl_mute stuck at 0 in '~ctl_mute', in the logic of upper_lanes_enable
            note: survivor 99 (control): rtl/denc_tile.v:67: upper_lanes_enable stuck at 1
    SIGNOFF PASS denc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Last lines of the top's report::

    PASS  ir           2 of 2 items passed, 1475 s
    PASS  routing      6 of 6 items passed, 1680 s
    PASS  drc          3 of 3 items passed, 2664 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS denc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup slack, SS (ps)
     - 31.1
     - 135.4
   * - hold slack, FF (ps)
     - 4.9
     - 10.5
   * - clock skew, latency (ps)
     - 6.1, 170
     - 31.3, 352
   * - static IR drop
     - VDD 0.75%
     - VDD 1.84%, VSS 1.39%
   * - power at TT (mW)
     - 10.03
     - 117.61
   * - placed cells, utilization
     - 19,501, 62.1%
     - 26,472, 53.5%
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20

In the top's own sign-off the tightest setup path starts at ``smp_valid[0]`` and its tightest
hold path is a scan hop inside a feeder at FF. Flat timing, with the tiles' netlists and
parasitics in place of their views, reads setup +30.9 ps at SS and hold +8.9 ps at FF over the
whole design, the same as on the layouts of commit 555397c.

Project checks on the same layouts::

    RESET4 PASS (unknown inputs, random seeds 1 and 2)
    gated flops 99.7% (tile), 98.8% (top), at least 90%
    SLVT cells 13.8% (tile), 6.6% (top), at most 35%
    utilization 53.3% of the top's core, tiles in code order, widest channel 9.996 um
    bench_latency_cycles 16 (at most 22)
    4 chains of denc_tile, 0 failed; 41 chains of denc_top, 0 failed
    sum of ir_drop_pct 2.58643 (at most 3)
    workload: standard cells 93.230 mW (macros 34.327 mW, total 127.540 mW)
    partial: standard cells 43.744 mW (macros 16.395 mW, total 60.131 mW)
    idle: standard cells 5.451 mW (macros 3.224 mW, total 8.673 mW)
    partial / workload 46.9% (at most 60%) pass
    idle / workload 5.8% (at most 15%) pass

Nothing was skipped. The power ratios are estimates because the tiles' port nets, whose halves
lie in two SPEF files, get no parasitics in the hierarchical link.
