Release 1.5
===========

Release 1.5 is the commit that adds this record. We cloned commit 2175ffe into an empty folder
beside a copy of the locked limits, with an empty ``build/``, and ran ``make signoff`` once,
without a stop, to exit 0. Commit 2175ffe holds every input of the layouts, the ECO, sign-off
and checks of 1.5; the commits after it change documents, run records and the README only. In
the same clone we then ran the release runs of the tile and of the ECO's configuration, each
into a folder of its own.

.. list-table:: Runs
   :header-rows: 1

   * - step
     - command
     - time
     - verdict
   * - tile and 1.4 top to GDS and sign-off, the ECO on the 1.4 top, its sign-off, views, flat
       timing, reports, checks, hand-off
     - ``make signoff`` at 2175ffe
     - 66 minutes (04:38 to 05:44)
     - exit 0
   * - tile sign-off in ``make signoff``
     - ``signoff run signoff/denc_tile.toml --record``
     -
     - SIGNOFF PASS, 27 passed
   * - 1.4 top sign-off in ``make signoff``
     - ``signoff run signoff/denc_top.toml --record``
     -
     - SIGNOFF PASS, 29 passed
   * - ECO sign-off in ``make signoff``
     - ``signoff run signoff/denc_top_config_lock.toml --record``
     -
     - SIGNOFF PASS, 30 passed
   * - tile release run
     - ``signoff run signoff/denc_tile.toml --release``
     - 8 minutes
     - SIGNOFF PASS, 28 passed
   * - ECO release run
     - ``signoff run signoff/denc_top_config_lock.toml --release``
     - 19 minutes
     - SIGNOFF PASS, 31 passed, levels, goals and record included
   * - CI from a clean clone, empty HOME
     - ``HOME=(empty) CI=true .ci/run`` at 2175ffe
     - 513 s
     - exit 0
   * - CI again, after the release records
     - ``HOME=(empty) CI=true .ci/run`` at a45ebdf
     - 502 s
     - exit 0

After the release commit was made we moved the clone to it and ran ``make ECO=config_lock
handoff`` again, which rebuilt nothing and wrote the manifests with its name::

    Hand-off of denc_top at commit ed6fcb5
    denc_top.gds     cl-gds     build/denc_top_config_lock/denc_top.gds        cff3e710345c0c39...
    denc_top.lef     top-views  build/denc_top_config_lock/views/denc_top.lef  551515ef49d7f68d...

The top's LEF has the hash of the 1.4 release's. The final DEFs of the tile, the 1.4 top and the ECO are equal, line for line past their
headers, to those of our working build, and the recorded sign-off figures
(``runs/signoff.csv``) came out the same, so the working build's run record "Configuration
lock ECO" stands for the release.

Figures
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.5
     - source
   * - frozen against the 1.4 top
     - 0 cells added, removed, resized, moved; base layers, M8, M9, V7, V8 unchanged
     - 0, 0, 0, 0; unchanged (``frozen`` 11 of 11)
     - ECO sign-off
   * - nets rerouted
     - at most 53
     - 27
     - ECO sign-off ``goals``
   * - setup at SS: tile, top, flat func, flat shift
     - positive
     - +26.7, +153.7, +26.8, +104.0 ps
     - sign-off; ``make top-flat``
   * - hold at FF, func and shift: tile, top, flat
     - at least +5 ps
     - +6.3, +8.7, +6.3 ps
     - sign-off; ``make top-flat``
   * - top's own cells, full-load window
     - at most 0.5% over 16.83 mW
     - 16.829 mW
     - ``make check-power-ratios``
   * - eight tiles; partial and idle
     - unchanged; 60% and 15%
     - 98.838 mW; 52.5% and 2.3%
     - ``make check-power-ratios``
   * - IR: tile, top VDD and VSS, added
     - 1%, 2%, 3%
     - 0.63%, 1.56%, 1.31%, 2.19%
     - sign-off ``ir``; ``make check-ir-sum``
   * - gated share; SLVT share
     - at least 90%; at most 35%
     - 99.7% and 98.8%; 11.2% and 1.3%
     - ``make check-gated``, ``make check-vt``
   * - scan shift
     - every chain
     - 4 of 4, 41 of 41 with LOCK on chain 40
     - ``make check-scan``, ``make check-scan-top``
   * - four-state reset
     - LOCK known after reset; fails without the reset term
     - pass on the ECO netlist (3 runs); the faulty mapping fails its own check and the
       four-state check
     - ``make cl-reset4``, ``make cl-reset4-fault``
   * - hold cells, SRAM estimates
     - reported
     - top 989 and 34 sized; read address +221.6 ps (SS), write data hold +10.2 ps (FF)
     - ``make top-hold-cells``, ``make top-sram-timing``
   * - latency, codes a cycle, channels
     - 16 cycles, 32, at most 10 um
     - 16, 32, 9.996 um
     - bench, ``make check-latency``, ``make check-floorplan-top``
   * - outline and LEFs
     - those of 1.4
     - the ECO's abstract equal to the 1.4 top's; both hand-off LEFs equal to the 1.4
       release's
     - ``make cl-check-lef``, comparison with the 1.4 release build
   * - spare cells
     - used cells named
     - 15 in use in ``spare_c18``, none in the tile
     - ``make check-spare-distance``
   * - hand mutants of the lock
     - every one caught
     - 17 of 17
     - ``make cl-mutants``
   * - hand-off reference registers
     - within 5 ps of sign-off's mean
     - ``dac_clk`` -0.1 ps at SS, +3.3 ps at FF; ``apb_clk`` 0.0 ps
     - ``make handoff``

Not run in the release clone: the mutant draws at seeds 1 to 4 (working build, verification
notes) and flat timing of the ports with the ``_resolved`` files.
