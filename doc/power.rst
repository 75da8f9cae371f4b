Power report
============

The DENC's power is almost all clock and register power of the sample pipeline, which runs at
1.0 GHz in eight tiles and in the four feeders. This report gives the standard-cell power of the
three workloads that the specification names, on the routed layouts of both levels, and the two
ratios that it limits. The SRAMs are shown beside the standard cells at the 3 mW each that
sign-off assumes, since the kit's SRAM has a typical timing view and no power of its own.

All figures below come from ``make check-power-ratios`` as ``make signoff`` ran it in a clean
clone of release 1.1 (commit 341445e), on the final layouts (the top's ``6_1_eco`` database and
the tile's ``5_3_fill``) and sign-off's parasitics, unless a row or sentence names another run.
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
     - 52.53
     - 37.99
     - 13.04
     - 103.55
   * -
     - top's own
     - 8.24
     - 6.10
     - 3.43
     - 17.77
   * -
     - standard cells
     - 60.77
     - 44.09
     - 16.46
     - **121.32**
   * - partial
     - eight tiles
     - 26.80
     - 20.05
     - 6.77
     - 53.61
   * -
     - top's own
     - 4.34
     - 3.45
     - 2.11
     - 9.90
   * -
     - standard cells
     - 31.14
     - 23.50
     - 8.87
     - **63.52**
   * - idle
     - eight tiles
     - 0.18
     - 0.30
     - 0.52
     - 1.00
   * -
     - top's own
     - 0.19
     - 0.53
     - 0.80
     - 1.53
   * -
     - standard cells
     - 0.37
     - 0.83
     - 1.32
     - **2.52**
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
     - 40.74
     - 28.41
     - 10.23
     - 79.39
   * -
     - top's own
     - 6.42
     - 4.57
     - 2.86
     - 13.85
   * -
     - standard cells
     - 47.16
     - 32.99
     - 13.09
     - 93.24
   * - partial
     - eight tiles
     - 18.75
     - 12.78
     - 5.01
     - 36.54
   * -
     - top's own
     - 3.10
     - 2.38
     - 1.76
     - 7.24
   * -
     - standard cells
     - 21.85
     - 15.16
     - 6.77
     - 43.79
   * - idle
     - eight tiles
     - 1.91
     - 0.42
     - 1.17
     - 3.50
   * -
     - top's own
     - 0.48
     - 0.55
     - 0.97
     - 2.00
   * -
     - standard cells
     - 2.39
     - 0.97
     - 2.14
     - 5.50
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
     - 63.52 mW
     - 52.4%
     - 43.79 mW
     - 47.0%
     - at most 60%
   * - idle, all channels muted
     - 2.52 mW
     - 2.1%
     - 5.50 mW
     - 5.9%
     - at most 15%

Over the windows the full load draws 12.89 to 12.98 mW in each tile (9.88 to 9.95 mW over the
whole run). In the partial window the four tiles of channels 0 and 1 draw 13.27 to 13.29 mW
each, a little more than under full load, whose window holds zero samples, and the four muted
ones 0.125 mW. The top's own cells draw 9.90 mW there, 56% of their full-load figure, since
1.53 mW of them, their idle figure, runs in every workload. In the idle window the clock tree
and the registers that stay clocked take 1.69 of the 2.52 mW, and leakage is 0.41 mW of it. The
clock gates hold 99.7% of the tile's flops (3,282 of 3,293) and 98.8% of the top's (4,818 of
4,877), by ``make check-gated``.

Top's own cells against release 1.0
-----------------------------------

The target of release 1.1 is the top's own standard-cell power under full load, over the whole
run, below the 13.47 mW of release 1.0. The 1.0 figures below come from the same check on the
layouts of release 1.0 (commit 2d0d50f). The saving is the 1.0 figure less the 1.1 figure, so a
negative saving is an increase.

.. list-table:: Top's own cells under full load, mW
   :header-rows: 1

   * - group
     - whole run, 1.0
     - whole run, 1.1
     - saving
     - window, 1.0
     - window, 1.1
     - saving
   * - sequential
     - 6.41
     - 6.42
     - -0.01
     - 8.23
     - 8.24
     - -0.01
   * - combinational
     - 4.60
     - 4.57
     - +0.03
     - 6.14
     - 6.10
     - +0.04
   * - clock tree
     - 2.46
     - 2.86
     - -0.40
     - 2.93
     - 3.43
     - -0.50
   * - total
     - 13.47
     - **13.85**
     - **-0.38**
     - 17.30
     - 17.77
     - -0.47

Release 1.1 misses the target by 0.38 mW. The hold cells went from 2,518 to 630, but the
combinational group, which holds them, is only 0.03 mW lower, and the clock tree is 0.40 mW
higher. Sign-off's power run of each release lists every instance of the top (whole run of its
own workload, 13.37 mW in 1.0 and 13.74 mW in 1.1), and it shows where the power went:

- hold cells: 2,518 cells and 0.65 mW in 1.0, 630 cells and 0.10 mW in 1.1,
- buffers of the clock trees: 244 cells and 2.25 mW in 1.0, 311 cells and 2.60 mW in 1.1, with
  203 leaf buffers against 159,
- SRAM clock buffers: 8 cells and 0.19 mW in 1.0, 12 cells and 0.24 mW in 1.1,
- all other cells but the registers, port buffers included: 3.86 mW in 1.0, 4.38 mW in 1.1.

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
     - 10.03 (the tile's run, activity of tile 0)
     - 9.93 (tile 0), 9.92 (mean of eight)
     - -0.10
   * - top's own cells
     - 13.74
     - 13.85
     - +0.11
   * - eight tiles
     - 80.23 (eight times the tile's run)
     - 79.39
     - -0.85
   * - eight SRAMs
     - 24.00
     - 24.00
     - 0
   * - total
     - 117.98
     - 117.24
     - -0.74

The tile's sign-off run loads every tile output with 5 fF and drives every input through a
BUFx4 cell, as the tile's constraints say. In the joined layout the outputs see their real nets,
which are shorter, so the tiles' combinational power is 0.10 mW lower each. The top's
sign-off run sees each tile as a Liberty cell that has no power, so the wire inside a tile
behind each tile input is not charged to the top's driver there, while this report charges it.
That and the exact slews at the tile pins make the 0.11 mW more at the top. Sequential and
clock-tree power agree within 0.01 mW a tile.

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
- Only TT is reported. Leakage of the standard cells is 0.31 mW at TT under full load, under
  0.5% of it, and 0.41 mW in the idle window, a sixth of it.
