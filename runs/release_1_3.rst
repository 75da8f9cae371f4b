Release 1.3
===========

Release 1.3 is commit 7c924e7. We cloned commit 61d1df8 into an empty folder beside a
copy of the locked limits, with an empty ``build/``, and ran ``make signoff`` once, without a
stop, to exit 0. Commit 61d1df8 holds every input of the layouts, the ECO and sign-off of 1.3;
the commits after it up to the release commit change documents, run records and
``runs/signoff.csv`` as the sign-off runs recorded it. In the same clone we then ran the release
run of the tile and of the ECO's configuration, each into a folder of its own, moved the clone
to the release commit and ran ``make ECO=channel_weights handoff`` again, so that the manifest
names the release commit.

.. list-table:: Runs
   :header-rows: 1

   * - step
     - command
     - time
     - verdict
   * - every level to GDS, sign-off, ECO, views, checks, hand-off
     - ``make signoff`` at 61d1df8
     - 56 minutes (20:45 to 21:41)
     - exit 0
   * - tile sign-off in ``make signoff``
     - ``signoff run signoff/denc_tile.toml --record``
     - 
     - SIGNOFF PASS, 27 passed
   * - 1.2 top sign-off in ``make signoff``, the frozen design
     - ``signoff run signoff/denc_top.toml --record``
     - 
     - SIGNOFF PASS, 29 passed, ``goals`` included
   * - ECO sign-off in ``make signoff``
     - ``signoff run signoff/denc_top_channel_weights.toml --record``
     - 
     - SIGNOFF PASS, 30 passed, ``frozen``, ``levels`` and ``goals`` included
   * - views, flat timing, reports, checks, hand mutants, hand-off set of the ECO's layout
     - ``make ECO=channel_weights ...`` as ``make signoff`` runs them
     - 
     - every check passes; flat setup +26.1 ps (SS), hold +6.9 ps (FF), func and shift
   * - tile release
     - ``signoff run signoff/denc_tile.toml --release``
     - 6 minutes (21:41 to 21:47)
     - SIGNOFF PASS, 28 passed; mutants by the main testbench 30 of 30 and 15 of 20 in control
   * - ECO release
     - ``signoff run signoff/denc_top_channel_weights.toml --release``
     - 17 minutes (21:47 to 22:04)
     - SIGNOFF PASS, 31 passed, ``frozen``, ``levels``, ``goals`` and ``record`` included; mutants 30 of 30 and 19 of 20

The final DEFs of the 1.2 top and of the ECO in the clone equal, byte for byte, those of our
working build of the same commit, and every figure of the ECO's sign-off report is the same but
the bench's simulation time. ``signoff/pending`` is empty, and ``tb/`` equals the locked
testbench.

Figures
-------

From the clone's reports (``build/signoff/*/report.json``, ``build/checks-channel_weights``,
``build/denc_top_channel_weights/flat``, ``hold_cells`` and ``sram_timing``):

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.3
   * - ECO cells added, removed, resized, moved
     - at most 703, 60, 0, 0
     - 438, 60, 0, 0 (1,432 nets rerouted)
   * - setup at SS, top (ECO) and flat
     - positive
     - +69.8 ps (``smp_valid[3]``), +26.1 ps (``apb_paddr`` to ``apb_prdata``)
   * - hold at FF, top (ECO) and flat, func and shift
     - at least +5 ps
     - +6.5 ps, +6.9 ps
   * - read path at SS
     - positive, about 970 ps between the APB budgets
     - +70.1 ps
   * - scan shift
     - every chain
     - tile 4 of 4, top 41 of 41 (chain 40: 262 flops)
   * - four-state reset, patched RTL
     - no control output unknown
     - pass, three starts
   * - hold cells of the top
     - reported
     - 570 and 36 sized
   * - SRAM paths (estimates)
     - positive
     - setup +207.1 ps at SS, hold +8.2 ps at FF
   * - gated flops, SLVT share
     - at least 90%, at most 35%
     - tile 99.7% and 9.7%, top 98.8% and 1.9%
   * - IR, tile and top, added
     - 1% and 2%, 3%
     - 0.62%, VDD 1.54% and VSS 1.14%, 2.17%
   * - full load with 1.2's pair in every WEIGHT(c), steady window
     - top's own at most 17.27 mW, tiles within 0.5% of 98.35 mW
     - top's own 17.13 mW, tiles 98.35 mW, all 115.48 mW
   * - partial and idle against full load
     - at most 60% and 15%
     - 52.4% and 2.1%
   * - per-channel workload
     - reported
     - 115.53 mW (tiles 98.44, top 17.09)
   * - latency, codes a cycle
     - at most 22, 32
     - 16, 32
   * - channels, outline, abstract
     - at most 10 um, equal to 1.2
     - 9.996 um, 89,187 um2, LEF equal
   * - hand mutants of the change
     - every one caught
     - 12 of 12

The manifest of the top's hand-off set, as the last step wrote it (first lines)::

    Hand-off of denc_top at commit 7c924e7
    
    file                         target      from                                                       sha256
    denc_top.gds                 cw-gds      build/denc_top_channel_weights/denc_top.gds                f5856ff5a5df3c8fab3142d72d83d90dc1335988ae4e5085fd2f40498eb215bf
    denc_top.lef                 top-views   build/denc_top_channel_weights/views/denc_top.lef          551515ef49d7f68d6c43e229678a8379b9281e1d2f6be7f99b906c353b866471
    denc_top_SS.lib              top-views   build/denc_top_channel_weights/views/denc_top_SS.lib       b4ef137e1421a3c7db5f02ce433fd5028df112b87e7af8ae3e0aa8f6e7e9678d
    denc_top_TT.lib              top-views   build/denc_top_channel_weights/views/denc_top_TT.lib       bdd53f23e4c606795c19fc3c7664762b149115218d862d66bbeee304fb7dddf3
    denc_top_FF.lib              top-views   build/denc_top_channel_weights/views/denc_top_FF.lib       8d243ac946f24ab0342fad5e80f79ad16feefde92b93f56754bbe31c22ad8b7f
    denc_top.v                   handoff     build/denc_top_channel_weights/7_3_hold.odb                dca338f7d33608af4c112b0ec4a7b41bb99692d6a27c1b3df86603e9d4890de6
    denc_top_physical.v          handoff     build/denc_top_channel_weights/7_3_hold.odb                93aad3ddfb734ea27279602bf3d9285961586c02f689b79a1e51ae94f1c9826c

What was not run
----------------

- The release run of the 1.2 top's configuration: the 1.2 design passed its whole sign-off in
  ``make signoff``, and its own release run stands in the run record "Release 1.2".
- CI passed from a clean clone with an empty HOME at commit 11fe706 (8 minutes, while this run
  used the machine) and again at commit 31a5a13 on a quiet machine (7.6 minutes).
