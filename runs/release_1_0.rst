Release 1.0
===========

Release 1.0 is commit 2d0d50f. We cloned it into an empty folder beside a copy of the locked
limits, with an empty ``build/``, and ran ``make signoff`` and then the release run of each
level, tile first. The layouts came out byte for byte the same as those of the build from
commit 27a6b79 (final DEF sums of both levels equal), so every figure below also stands for
that build.

.. list-table:: Runs
   :header-rows: 1

   * - step
     - command
     - time
     - verdict
   * - both levels to GDS, sign-off, views, flat timing, checks, hand-off set
     - ``make signoff``
     - 79 minutes (02:32 to 03:51)
     - exit 0
   * - tile sign-off in ``make signoff``
     - ``signoff run signoff/denc_tile.toml --record``
     - 17 minutes
     - SIGNOFF PASS, 27 passed
   * - top sign-off in ``make signoff``
     - ``signoff run signoff/denc_top.toml --record``
     - 44 minutes
     - SIGNOFF PASS, 29 passed, ``levels`` and ``goals`` included
   * - tile release
     - ``signoff run signoff/denc_tile.toml --release``
     - 16 minutes
     - SIGNOFF PASS, 28 passed
   * - top release
     - ``signoff run signoff/denc_top.toml --release``
     - 40 minutes
     - SIGNOFF PASS, 30 passed, ``levels`` and ``goals`` included

``--record`` rewrote ``runs/signoff.csv`` with the same figures, so the file is unchanged, and
the release runs' ``record`` check compared against it. ``signoff/pending`` is empty. At a
release only the main testbench counts for coverage and mutants, so the tile's control mutants
read 15 of 20 there (bar 14), against 20 of 20 with its own two testbenches.

Sign-off's DRC runs the deck on a sample of windows (36 of 63 in the tile, 185 of 924 in the
top) and does not judge the rules that stock blocks break too; its LVS traces metal and vias to
the cells' pins without extracting devices, since the kit has no LVS deck. Sign-off's RTL
comparison of the tile leaves 859 glitch-correction registers to 20,000 random cycles; the
project's own equivalence check proves them (verification notes, Netlists).

Excerpts
--------

Tile release::

    PASS  slack        30 of 30 items passed, 136 s
    PASS  rtl          6 of 6 items passed, 851 s
            note: not a full proof: 859 of 10313 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 930 s
    PASS  ir           2 of 2 items passed, 934 s
    PASS  mutants      2 of 2 items passed, 944 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS denc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top release::

    PASS  slack        42 of 42 items passed, 500 s
            note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  mutants      2 of 2 items passed, 650 s
            note: survivor 92 (control): rtl/top_feeder.v:92: chan[2].u_channel.u_feeder.clear stuck at 0
    PASS  ir           2 of 2 items passed, 1328 s
            note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 18 pin shapes on M9
    PASS  drc          3 of 3 items passed, 2404 s
            note: the deck ran on 185 of the die's 924 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS denc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup at SS, worst
     - +31.1 ps
     - +135.4 ps (``smp_valid[0]`` to an input register)
   * - hold at FF, worst
     - +4.9 ps
     - +10.5 ps
   * - static IR drop, worst rail
     - 0.75% (VSS; VDD 0.69%)
     - 1.84% (VDD, 12.9 mV at 90.2, 86.1 um; VSS 1.39%)
   * - power at TT, sign-off's
     - 10.03 mW
     - 117.61 mW with eight tiles and 8 x 3 mW of SRAM
   * - cells placed
     - 19,501
     - 26,472 and eight tiles
   * - die area (goal)
     - 5,209.4 um2 (at most 5,215)
     - 89,187 um2 (at most 89,200)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all benches
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20
   * - mutants, main testbench alone (release)
     - 30 of 30, 15 of 20
     - 30 of 30, 19 of 20

The project's checks in the same ``make signoff``: flat timing setup +30.9 ps at SS and hold
+8.9 ps at FF in func and shift, on sign-off's SPEF of both levels; IR drop of both levels
added 2.59%; clock-gated flops 99.7% and 98.8%; SLVT 13.8% and 6.6%; channels between tiles
9.996 um; latency 16 cycles; the four-state reset runs found no unknown output; scan shift
passed through all 4 and all 41 chains; power with every net annotated, 92.85 mW at full
load, partial 47.0% and idle 5.8%; the hand-off LEFs equal their DEFs and the top's Liberty
is within tolerance of flat timing at SS and FF.

Open at 1.0
-----------

- Bump positions are not specified. Sign-off feeds each supply over all of its M9 straps.
- The SRAM's views are the kit's typical-only model. Its path timing (setup +209.3 ps at SS,
  hold +12.1 ps at FF by sign-off's list) and its 3 mW each are estimates.
- The top's control mutant ``fetch_live`` kept through the restart edge survives. Half of its
  proof is done and the tile half did not finish.
- The top's 2,518 hold cells have not been recovered.
- The hand-off SDC files need the sign-off command's ``at_mean_arrival``. The constraints with
  the reference registers named were added after the release, at commit 116681d.
- The tile's Liberty, which the top is laid out and signed off against, comes from the layout
  tool's own extraction.
