Release 1.2
===========

Release 1.2 is commit 2e1cc30. We cloned commit 930877f into an empty folder beside a copy of
the locked limits, with an empty ``build/``, and ran ``make signoff``. Commit 930877f holds
every input of the layouts and of sign-off of 1.2. Both levels were laid out and signed off,
and the run then stopped in flat timing (below). Commit 8c5f3a7 changes flat timing alone; we
moved the clone to it and ran the rest of ``make signoff`` (``make top-flat top-hold-cells
top-sram-timing``, ``make checks``, ``make handoff``), then ``make tile-hold-cells``, which
``make signoff`` runs since commit 21cc840, and the pictures. The commits after 8c5f3a7 up to
2e1cc30 change that make rule, documents, run records, ``runs/signoff.csv`` as the sign-off runs
recorded it, and ``signoff/pending``. We moved the clone to 2e1cc30, ran ``make handoff`` again
(the manifest then names 2e1cc30), and then the release run of each level, tile first, each
into a folder of its own.

.. list-table:: Runs
   :header-rows: 1

   * - step
     - command
     - time
     - verdict
   * - both levels to GDS, sign-off, views
     - ``make signoff`` at 930877f
     - 43 minutes (15:53 to 16:36)
     - both levels SIGNOFF PASS, then stopped in flat timing (exit 2)
   * - tile sign-off in ``make signoff``
     - ``signoff run signoff/denc_tile.toml --record``
     - 10 minutes
     - SIGNOFF PASS, 27 passed
   * - top sign-off in ``make signoff``
     - ``signoff run signoff/denc_top.toml --record``
     - 29 minutes with the top's layout
     - SIGNOFF PASS, 29 passed, ``goals`` included
   * - flat timing, reports, checks, hand-off set at 8c5f3a7
     - ``make top-flat top-hold-cells top-sram-timing``, ``make checks``, ``make handoff``
     - 11 minutes
     - exit 0; flat setup +38.9 ps (SS), hold +6.9 ps (FF), func and shift
   * - tile release
     - ``signoff run signoff/denc_tile.toml --release``
     - 9 minutes (16:53 to 17:02)
     - SIGNOFF PASS, 28 passed; mutants by the main testbench 30 of 30 and 15 of 20 in control
   * - top release
     - ``signoff run signoff/denc_top.toml --release``
     - 19 minutes (17:02 to 17:21)
     - SIGNOFF PASS, 30 passed, ``levels``, ``goals`` and ``record`` included; mutants 30 of 30 and 19 of 20

``signoff/pending`` is empty at 2e1cc30: the top's own power, the row that 1.1 left there, is
met. There is no ``tb/pending``; ``tb/`` equals the testbench of release 1.0, which ``signoff
lock`` compares. At a release only the main testbench counts for coverage and mutants.

The final DEFs of both levels equal those of the trial layouts of the record "Power recovery of
release 1.2" (the tile's at commit 49b9676, the top's with the settings of 930877f), and so do the
power figures.

Flat timing stopped the first run
---------------------------------

Flat timing of func at FF read ``code_out[1993]`` at -0.1 ps::

    tiles[6].u_tile/code_q[145]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)   229.3
    output1718/Y (BUFx2_ASAP7_75t_R)                                    251.7
    chan[0].u_channel.u_feeder.current_word[33]$_SDFF_PP0_/CLK          246.2   (late)
      10.0  256.2   clock uncertainty
      -3.7  252.5   clock reconvergence pessimism
             -0.1   slack (VIOLATED)

The top's sign-off passed the same path: it counts the minimum output delay from the reference
register's early arrival, and the layout tool's timer, which flat timing runs in, from the late
one, the cause that the flow's stages had been brought past in commit 9296d47. Flat timing now
sets the budgets as the stages do, and read +6.9 ps on the same layouts. Without the tile's own
``code_out`` buffer the port's hold is about 13 ps lower than in 1.1, which brought this out.

Sign-off's DRC runs the deck on a sample of windows and does not judge the rules that stock
blocks break too; its LVS traces metal and vias to the cells' pins without extracting devices,
since the kit has no LVS deck.

CI passed from a clean clone of 2e1cc30 with an empty HOME in 13 minutes.

Excerpts
--------

Tile release::

    PASS  mutants      2 of 2 items passed
            note: survivor 90 (control): rtl/denc_tile.v:67: ctl_mute stuck at 0 in '~ctl_mute', in the logic of upper_lanes_enable
    SIGNOFF PASS denc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top release::

    record: 0 figures are not in runs/signoff.csv (--record writes them); 0 recorded figures were not measured
    goals: 16 (at most 22); 32 (at least 32); 89187 (at most 89200)
    SIGNOFF PASS denc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
