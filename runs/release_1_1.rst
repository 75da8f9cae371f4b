Release 1.1
===========

Release 1.1 is commit ab086e4. We cloned commit 341445e into an empty folder
beside a copy of the locked limits, with an empty ``build/``, and ran ``make signoff``. Commit
341445e holds every input of the layouts, of sign-off and of the project's checks of 1.1. The
commits after it up to 1.1 change documents, run records, ``runs/signoff.csv`` as that
sign-off run recorded it, and flat timing, which since commit 3064743 counts the port budgets
from the reference registers of the top's sign-off run, as the hold-cell and SRAM reports
already did. We moved the clone to 1.1, ran ``make top-flat top-hold-cells top-sram-timing``
and ``make handoff`` again (the manifest then names ab086e4 without local changes), and then
the release run of each level, tile first, each into a folder of its own.

.. list-table:: Runs
   :header-rows: 1

   * - step
     - command
     - time
     - verdict
   * - both levels to GDS, sign-off, views, flat timing, reports, checks, hand-off set
     - ``make signoff`` at 341445e
     - 77 minutes (09:27 to 10:45)
     - exit 0
   * - tile sign-off in ``make signoff``
     - ``signoff run signoff/denc_tile.toml --record``
     - 14 minutes
     - SIGNOFF PASS, 27 passed
   * - top sign-off in ``make signoff``
     - ``signoff run signoff/denc_top.toml --record``
     - 42 minutes
     - SIGNOFF PASS, 29 passed, ``goals`` included
   * - flat timing and reports at 1.1
     - ``make top-flat top-hold-cells top-sram-timing``
     - 2 minutes
     - flat setup +30.9 ps (SS), hold +5.7 ps (FF), func and shift
   * - tile release
     - ``signoff run signoff/denc_tile.toml --release``
     - 16 minutes
     - SIGNOFF PASS, 28 passed
   * - top release
     - ``signoff run signoff/denc_top.toml --release``
     - 39 minutes
     - SIGNOFF PASS, 30 passed, ``levels`` and ``goals`` included

``signoff/pending`` holds one row, ``denc_release:top_power_full``, the top's own full-load
power that 1.1 missed, which names no sign-off configuration, so both release runs pass with
it. There is no ``tb/pending``; ``tb/`` equals the testbench of release 1.0, which
``signoff lock`` compares. At a release only the main testbench counts for
coverage and mutants.

The tile's layout is byte for byte that of release 1.0 (final DEF equal), and so are its
figures. The top's final DEF equals that of the trial build of the record "Hold cells of the
top recovered" but for the names of the four SRAM clock root buffers.

Sign-off's DRC runs the deck on a sample of windows and does not judge the rules that stock
blocks break too; its LVS traces metal and vias to the cells' pins without extracting devices,
since the kit has no LVS deck.

Failed runs on the way
----------------------

The first clean run, of commit df35b39, stopped at the top's sign-off: ``parasitics`` failed on
four nets::

    fail FF: 4 of 28810 loaded nets have no or partial parasitics (unrouted or open?): sram_clock_root_0, sram_clock_root_1, sram_clock_root_2, sram_clock_root_3

The nets and the buffers that drive them had the same names, and sign-off's timer read the
SPEF's internal nodes of each net (``sram_clock_root_0:24``) as pins of the buffer. The project's
own annotation check, in the layout tool, found both nets fully annotated. Commit 341445e names
the buffers ``sram_clock_root_buffer_N``; the layout is otherwise the same, and sign-off's
``parasitics`` passed on a trial build before the clean run started again.

The clone first stood at a563af1, where the tile's release run passed (13 minutes) and the
top's stopped at once::

    SIGNOFF ERROR: signoff/pending: denc_top:own:top_power_full must name one check of this configuration (lock, design, ...)

The missed power target had been written as a row of ``denc_top`` with a check of its own.
Commit ab086e4 names it ``denc_release:top_power_full``, a NAME of no configuration, which both
levels leave to the project. Both release runs were repeated at ab086e4, which differs from
a563af1 in that row, the README and the documents.

Excerpts
--------

Tile release::

    PASS  rtl          6 of 6 items passed
            note: not a full proof: 859 of 10313 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 936 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS denc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

At the tile's release the main testbench catches 30 of 30 mutants and 15 of 20 in control (bar
14), as at 1.0.

Top release::

    PASS  slack        42 of 42 items passed, 735 s
    PASS  clocks       16 of 16 items passed, 1285 s
    PASS  ir           2 of 2 items passed, 1372 s
    PASS  drc          3 of 3 items passed, 2324 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=3297.2 ... power_mw=117.98 period_ns=1 setup_slack_ns=0.14475 hold_slack_ns=0.005688 ...
    SIGNOFF PASS denc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At the top's release the main testbench catches 30 of 30 mutants and 19 of 20 in control. The
``record`` check compared every figure with ``runs/signoff.csv`` as the clean build recorded
it. The CI run of the same commit from a clean clone with an empty HOME passed in 15 minutes.
