Power report
============

The DENC's power is almost all clock and register power of the sample pipeline, which runs at
1.0 GHz in eight tiles and in the four feeders. This report gives the standard-cell power of the
three workloads that the specification names, on the routed layouts of both levels, and the two
ratios that it limits. The SRAMs are shown beside the standard cells at the 3 mW each that
sign-off assumes, since the kit's SRAM has a typical timing view and no power of its own.

All figures below come from ``make check-power-ratios`` and ``make power-classes`` as ``make
signoff`` ran them in a clean clone for release 1.2 (layouts of commit 930877f, checks at commit
8c5f3a7), on the final layouts (the top's ``6_1_eco`` database and the tile's ``5_4_fill``) and
sign-off's parasitics, unless a row or sentence names another run.
The same target rebuilds these numbers and writes the window, level and group tables to
``build/checks/power/power_table.rst``.

Workloads
---------

Each workload is a run of the testbench, driven by a case that the reference model writes. All
three release both resets, write the NRZ coefficient set and the glitch weights (rise 6, fall 5),
leave every channel in NRZ at delay 0, commit, and then write the MUTE bits. The samples are
uniform random 16-bit words on every lane of every channel, valid on every cycle, muted or not.
The full load's samples are zero up to its latency marker word at edge 253 and again over its
last 21 edges.

The specification states each workload as a steady state, so we judge power over each run's
steady window. The window begins at the first ``dac_clk`` edge at which the last configuration
write and the last MUTE write are both in effect, that is, where every channel's registered
mute equals its MUTE bit and the loaded configuration equals the one written. It ends at the
last edge of the run. The MUTE write is accepted at the APB edge just before ``dac_clk`` edge
225 and reaches the registered mute two edges later, so the full load and partial windows start
at edge 227. The idle run writes MUTE = 0xF over the reset value, which changes nothing, so its
window starts at edge 225.

The check replays each case on the reference model and reads every channel's registered mute
and its loaded mode at each edge. From that replay it takes the window's bounds, which the
power run then uses, and it fails unless every edge of the window has exactly the channels of
the table below live in NRZ. It also fails when the power was read over other bounds than the
replay gives.

.. list-table::
   :header-rows: 1

   * - workload
     - run
     - MUTE
     - channels live in NRZ over the window
     - ``dac_clk`` edges
     - steady window, edges
     - share of the run
   * - full load
     - ``test=workload``
     - 0x0
     - 0, 1, 2 and 3
     - 890
     - 227 to 889, 663
     - 74%
   * - partial
     - ``test=partial``
     - 0xC
     - 0 and 1
     - 610
     - 227 to 609, 383
     - 63%
   * - idle
     - ``test=idle``
     - 0xF
     - none
     - 530
     - 225 to 529, 305
     - 58%

The edges before each window hold the resets and the configuration writes, with all channels
muted, and draw between 9.5 and 11.2 mW in the three runs. The whole-run average counts them,
which pulls the full load down and the idle run up, so the whole-run ratios describe none of
the stated workloads. The whole-run figures are shown beside the window figures for comparison
with sign-off, which averages its own workload over the whole run, but only the window figures
are judged.

Method
------

- Netlists: the final netlists of both levels, written from the routed databases, the tile's
  netlist once for all eight instances.
- Activity: the simulator runs the testbench on those netlists, without cell delays, and dumps
  every signal. The dump gives the activity of 99.92% of the 670,865 connected cell pins in every
  run and over every window (at least 95% is required). The other 526 pins take the clock's own
  activity. Glitches are not counted.
- Window: the timer reads the dump a second time, from the window's first line to the end of
  the run (the inputs of edge k are driven at k ns and the edge rises at k + 0.5 ns), so the window holds exactly its
  edges' cycles. Changes stamped at the window's start count as the window's, and the values
  just before it are its initial values. Read from 0 to the end, the same command gives the
  whole-run figures exactly, and over the partial window it gave the same figures as a dump cut
  to the window.
- Corner: TT, 0.70 V and 25 C, the corner at which sign-off judges power.
- Parasitics: the SPEF that the sign-off runs of both levels extracted. The netlists are linked
  with the tiles as instances, the top's SPEF is read at the top and the tile's into each of the
  eight tiles, and the two parts of every net that crosses a tile pin are joined there. The check
  fails when a net with a load has no parasitics, when a driver is partly annotated, when a tile
  pin's net lacks its part in either SPEF, or when a SPEF is missing. None is missing in any run.
- Groups: as the timer forms them. A cell that drives a clock net counts as clock tree, then
  sequential cells, then combinational. Each instance counts with its own level, so a net that
  crosses a tile pin counts with the level of its driver. The sums by level equal the timer's
  own group totals, which the check also compares.

Results
-------

Standard-cell power in mW at TT. The SRAM row is the estimate that sign-off uses.

.. list-table:: Steady windows, judged
   :header-rows: 1

   * - workload
     - level
     - sequential
     - combinational
     - clock tree
     - total
   * - full load
     - eight tiles
     - 52.56
     - 34.34
     - 11.46
     - 98.35
   * -
     - top's own
     - 7.94
     - 6.02
     - 3.15
     - 17.10
   * -
     - standard cells
     - 60.49
     - 40.36
     - 14.60
     - **115.45**
   * - partial
     - eight tiles
     - 26.82
     - 18.10
     - 5.98
     - 50.90
   * -
     - top's own
     - 4.22
     - 3.31
     - 1.94
     - 9.47
   * -
     - standard cells
     - 31.03
     - 21.41
     - 7.92
     - **60.37**
   * - idle
     - eight tiles
     - 0.18
     - 0.22
     - 0.52
     - 0.91
   * -
     - top's own
     - 0.19
     - 0.51
     - 0.75
     - 1.46
   * -
     - standard cells
     - 0.38
     - 0.72
     - 1.27
     - **2.37**
   * - any
     - eight SRAMs
     -
     -
     -
     - 24.00 (estimate)

.. list-table:: Whole runs, shown for comparison
   :header-rows: 1

   * - workload
     - level
     - sequential
     - combinational
     - clock tree
     - total
   * - full load
     - eight tiles
     - 40.77
     - 25.68
     - 9.01
     - 75.45
   * -
     - top's own
     - 6.20
     - 4.51
     - 2.63
     - 13.33
   * -
     - standard cells
     - 46.96
     - 30.18
     - 11.63
     - 88.78
   * - partial
     - eight tiles
     - 18.76
     - 11.53
     - 4.44
     - 34.74
   * -
     - top's own
     - 3.02
     - 2.28
     - 1.63
     - 6.94
   * -
     - standard cells
     - 21.78
     - 13.81
     - 6.07
     - 41.67
   * - idle
     - eight tiles
     - 1.92
     - 0.33
     - 1.09
     - 3.33
   * -
     - top's own
     - 0.48
     - 0.53
     - 0.91
     - 1.91
   * -
     - standard cells
     - 2.40
     - 0.86
     - 1.99
     - 5.25
   * - any
     - eight SRAMs
     -
     -
     -
     - 24.00 (estimate)

.. list-table:: Ratios against the full load
   :header-rows: 1

   * - workload
     - steady window
     - share of full load
     - whole run
     - share of full load
     - limit, over the window
   * - partial, two of four channels
     - 60.37 mW
     - 52.3%
     - 41.67 mW
     - 46.9%
     - at most 60%
   * - idle, all channels muted
     - 2.37 mW
     - 2.1%
     - 5.25 mW
     - 5.9%
     - at most 15%

Over the windows the full load draws 12.25 to 12.32 mW in each tile (9.40 to 9.45 mW over the
whole run). In the partial window the four tiles of channels 0 and 1 draw 12.60 to 12.62 mW
each, a little more than under full load, whose window holds zero samples, and the four muted
ones 0.11 mW. The top's own cells draw 9.47 mW there, 55% of their full-load figure, since
1.46 mW of them, their idle figure, runs in every workload. In the idle window the clock tree
and the registers that stay clocked take most of the 2.37 mW, and leakage is 0.30 mW of it. The
clock gates hold 99.7% of the tile's flops (3,282 of 3,293) and 98.8% of the top's (4,818 of
4,877), by ``make check-gated``.

Release 1.2 against 1.1
-----------------------

Release 1.2 was to bring each tile's full-load power over the window 5% under 1.1's, the eight
tiles to at most 98.37 mW against 103.55 mW, and the top's own cells under release 1.0's 13.47
mW over the whole run and 17.30 mW over the window. The 1.1 figures below come from the same
check, with the class report, on a clean build of commit 4c0d9a1, which gave every 1.1 figure
again. The cell count of each class is in brackets.

.. list-table:: Full-load window by cell class, mW (each tile is the mean of eight)
   :header-rows: 1

   * - class
     - tile, 1.1
     - tile, 1.2
     - saving
     - top, 1.1
     - top, 1.2
     - saving
   * - flops
     - 6.554 (3,283)
     - 6.557 (3,283)
     - -0.004
     - 8.239 (4,877)
     - 7.938 (4,877)
     - +0.301
   * - datapath logic
     - 3.990 (13,595)
     - 3.861 (13,693)
     - +0.129
     - 3.880 (10,065)
     - 3.772 (10,013)
     - +0.108
   * - clock tree buffers
     - 1.622 (83)
     - 1.424 (76)
     - +0.198
     - 3.408 (323)
     - 3.128 (270)
     - +0.280
   * - hold and delay cells
     - 0.297 (980)
     - 0.062 (371)
     - +0.235
     - 0.128 (632)
     - 0.131 (602)
     - -0.004
   * - port buffers
     - 0.283 (928)
     - 0.159 (550)
     - +0.124
     - 1.607 (3,097)
     - 1.626 (3,088)
     - -0.019
   * - repair buffers
     - 0.191 (438)
     - 0.223 (721)
     - -0.032
     - 0.490 (4,321)
     - 0.489 (3,991)
     - +0.000
   * - clock gates, scan enable tree, ties
     - 0.008 (257)
     - 0.008 (261)
     - +0.000
     - 0.018 (865)
     - 0.018 (870)
     - -0.000
   * - total
     - 12.944
     - 12.294
     - +0.650 (5.0%)
     - 17.769
     - 17.102
     - +0.667 (3.8%)

The eight tiles draw 98.35 mW over the window (1.1: 103.55 mW), and each tile saves 4.96% to
5.10% of its own 1.1 figure, 5.0% on average. The top's own cells draw 13.33 mW over the whole
run (1.0: 13.47 mW, 1.1: 13.85 mW) and 17.10 mW over the window (1.0: 17.30 mW).

- Tile hold cells fell from 980 to 371 (0.23 mW), since the chains are stitched by clock leaf
  and hold is repaired once on extracted wires at FF.
- The tile's clock tree uses BUFx10 leaves where it used BUFx12 and BUFx12f (0.20 mW).
- The tile's ``code_out`` bits lost their own port buffer, a second buffer in series with the
  top's (0.12 mW).
- Placement and repairs price power by the full-load run's activity at the tile's ports, which
  took 0.13 mW of the datapath and cost 0.03 mW of repair buffers.
- The top's flops draw 0.30 mW less, nearly all of it switching power of the nets they drive:
  those nets carry the shift hops, which are short now that the chains are stitched by leaf.
- The top's clock tree has 258 buffers where 1.1 had 311, since it is built without skew on
  purpose (0.28 mW with the SRAM branches).

Release 1.3 against 1.2
-----------------------

Release 1.3 gives each channel its own WEIGHT register, as an ECO on the routed 1.2 top, and the
tile is unchanged. Its targets are the top's own full-load window at most 1% over 1.2's
17.10 mW and the tiles within 0.5% of 1.2, on a like-for-like workload. The 1.2 cases wrote one
weight pair (rise 6, fall 5) at 0x080 for every channel. The 1.3 cases write that same pair into
every WEIGHT(c) where 1.2 wrote 0x080 (full load, partial and idle alike), so each channel's
correction bits switch as in 1.2. The extra writes move each window 60 edges later, and every
window keeps its length and its live channels (full load edges 287 to 949, partial 287 to 669,
idle 285 to 589). The per-channel workload ``test=workload_weights`` runs the full load with the
pairs (6, 5), (17, 44), (72, 9) and (160, 230) in channels 0 to 3, and is given beside.

The 1.3 figures come from ``make ECO=channel_weights checks`` on the ECO's final layout
(``7_3_hold``) and the parasitics of its sign-off run, with the same power check as 1.2.

.. list-table:: Standard-cell power over the steady windows, mW at TT
   :header-rows: 1

   * - workload
     - level
     - 1.2
     - 1.3
     - change
   * - full load
     - eight tiles
     - 98.35
     - 98.35
     - 0.0%
   * - full load
     - top's own
     - 17.10
     - 17.13
     - +0.2%
   * - full load
     - standard cells
     - 115.45
     - 115.48
     - +0.0%
   * - partial
     - standard cells
     - 60.37 (52.3%)
     - 60.50 (52.4%)
     -
   * - idle
     - standard cells
     - 2.37 (2.1%)
     - 2.38 (2.1%)
     -
   * - per-channel weights, full load
     - tiles, top's own, all
     -
     - 98.44, 17.09, 115.53
     -

Both targets are met: the top's own cells draw 0.2% more than 1.2 and the tiles the same. By
cell class the top gains 48 flops (+0.004 mW), 168 repair buffers (+0.006 mW), 154 logic cells
(+0.011 mW), 4 hold and delay cells and 3 clock gates, and its clock tree reads 3.130 mW
against 3.128 mW. The
per-channel workload moves the tiles' figure by 0.09 mW, the activity of the correction bits
under other weights.

Release 1.4 against 1.3
-----------------------

Release 1.4 builds both levels again, with the weights in the sources, the feeder's new input
stage and spare cells in both levels. Its targets are the eight tiles and the top's own cells
each at most 1% over 1.3's full-load windows (98.35 and 17.13 mW), on the same like-for-like
workload as 1.3 (the pair 6, 5 in every WEIGHT(c)), with the spare cells stated. The figures
come from ``make check-power-ratios`` and ``make power-classes`` in the ``make signoff`` of release 1.4 (a clean clone of commit 23ca678) on its final layouts and sign-off parasitics.

.. list-table:: Standard-cell power over the steady windows, mW at TT
   :header-rows: 1

   * - workload
     - level
     - 1.3
     - 1.4
     - 1.4 without spare cells
     - change with spare cells
   * - full load
     - eight tiles
     - 98.35
     - 98.84
     - 98.56
     - +0.5%
   * - full load
     - top's own
     - 17.13
     - 16.83
     - 16.82
     - -1.7%
   * - full load
     - standard cells
     - 115.48
     - 115.67
     - 115.38
     - +0.2%
   * - partial
     - standard cells
     - 60.50 (52.4%)
     - 60.77 (52.5%)
     -
     -
   * - idle
     - standard cells
     - 2.38 (2.1%)
     - 2.64 (2.3%)
     -
     -
   * - per-channel weights, full load
     - tiles, top's own, all
     - 98.44, 17.09, 115.53
     - 98.92, 16.79, 115.71
     -
     -

Both targets are met. The spare cells draw 0.035 mW in each tile and 0.009 mW at the top, almost
all of it the clock of their gates and flops, which load their tied-low D on every edge (design
plan, Spare cells). Their leakage at TT is under 0.001 mW at either level.

.. list-table:: Full-load window by cell class, mW (cells)
   :header-rows: 1

   * - class
     - tile, 1.3
     - tile, 1.4
     - top, 1.3
     - top, 1.4
   * - flops
     - 6.557
     - 6.547
     - 7.942 (4,925)
     - 7.968 (4,929)
   * - clock tree buffers
     - 1.424
     - 1.436
     - 3.130 (270)
     - 2.861 (240)
   * - datapath logic
     - 3.862
     - 3.889
     - 3.783 (10,167)
     - 3.695 (9,605)
   * - repair buffers
     - 0.223
     - 0.216
     - 0.495 (4,159)
     - 0.440 (4,048)
   * - hold and delay cells
     - 0.062
     - 0.071
     - 0.132 (606)
     - 0.190 (1,023)
   * - port buffers
     - 0.159
     - 0.153
     - 1.626
     - 1.647
   * - spare cells
     -
     - 0.035
     -
     - 0.009 (480)
   * - total
     - 12.294
     - 12.355
     - 17.127
     - 16.829

At the top the feeder's input stage moves 512 masking ANDs behind the registers and adds four
valid flops, and hold repair puts about 400 more delay cells on the sample inputs (+0.058 mW).
The tree builder built 30 fewer buffers than in 1.3 (-0.269 mW). With ten of the top's spare
gates on ``dac_clk`` a first build drew 17.32 mW, 1.1% over 1.3, and the spare gates now hang on
the APB tree (run record "Spare cells of release 1.4"). Each tile draws 0.06 mW more than in 1.3,
0.035 mW of it in its spare cells.

Comparison with sign-off
------------------------

The sign-off runs give their own power figures, which judge each level as a macro of the next
(whole sign-off runs in the same ``make signoff``). Sign-off averages its workload over the
whole run, so the comparison uses the whole-run figures.

.. list-table:: Full load, mW
   :header-rows: 1

   * - part
     - sign-off
     - this report
     - difference
   * - one tile
     - 9.53 (the tile's run, activity of tile 0)
     - 9.43 (tile 0), 9.43 (mean of eight)
     - -0.10
   * - top's own cells
     - 13.08
     - 13.33
     - +0.25
   * - eight tiles
     - 76.21 (eight times the tile's run)
     - 75.45
     - -0.76
   * - eight SRAMs
     - 24.00
     - 24.00
     - 0
   * - total
     - 113.28
     - 112.78
     - -0.50

The tile's sign-off run loads every tile output with 5 fF and drives every input through a
BUFx4 cell, as the tile's constraints say. In the joined layout the outputs see their real nets,
which are shorter, so the tiles' combinational power is 0.10 mW lower each. The top's
sign-off run sees each tile as a Liberty cell that has no power, so the wire inside a tile
behind each tile input is not charged to the top's driver there, while this report charges it.
That and the exact slews at the tile pins make the 0.25 mW more at the top; since 1.2 the
tile's ``code_out`` pins have no buffer of their own, so the top's port buffers behind them
are driven through more of that wire. Sequential and
clock-tree power agree within 0.01 mW a tile.

Release 1.5 against 1.4
-----------------------

Release 1.5 adds the configuration lock with 14 spare cells of the top and changes only signal
wires. ``make ECO=config_lock checks`` on the ECO's final layout (``6_2_lock``) and its
sign-off parasitics, with the same workloads, the 1.4 tile and the same window, gives:

.. list-table:: Standard-cell power at TT over the full-load window, mW
   :header-rows: 1

   * - level
     - 1.4
     - 1.5
   * - eight tiles
     - 98.838
     - 98.838
   * - top's own cells
     - 16.829
     - 16.829
   * - standard cells
     - 115.668
     - 115.668

The target was at most 0.5% over 1.4's 16.83 mW for the top's own cells; the change is under
0.001 mW. The testbench's full load writes no LOCK, and the lock's gates see only the APB
address, data and strobes, which change on APB transfers alone. Partial and idle stay at 52.5%
and 2.3% of the full load. Sign-off's own power of the top on its workload moved from 108.142
to 108.143 mW.

What is not covered
-------------------

- The SRAMs' power is the 3 mW that sign-off assumes for each. The kit's view is typical only and
  its power tables do not describe a real array, so every total that includes the SRAMs is an
  estimate. The standard-cell figures and the two ratios do not rest on it.
- The full-load window holds 48 edges without random samples (zeros from edge 227 to 252, the
  marker word and zeros from 869 to 889), where the partial and idle windows have random
  samples throughout. The full load is therefore a little low and both ratios a little
  high. On the layouts of release 1.0, the full load over the testbench's sustained window alone
  (edges 269 to 868), read once from the same kind of dump outside the check, drew 126.19 mW,
  which would have put partial at 50.2% and idle at 2.0%. That reading has not been repeated on
  release 1.1.
- In the full-load and partial windows the codes stay at mid-scale for the first 17 edges,
  while the pipeline refills after the channels' restart (the model's first driven code word is
  at edge 244). These edges count as steady operation.
- Glitch power is left out, since the activity comes from a run without delays.
- Only TT is reported. Leakage of the standard cells is 0.22 mW at TT under full load, under
  0.5% of it, and 0.30 mW in the idle window, an eighth of it.
