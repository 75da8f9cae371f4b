Power report
============

The DENC's power is almost all clock and register power of the sample pipeline, which runs at
1.0 GHz in eight tiles and in the four feeders. This report gives the standard-cell power of the
three workloads that the specification names, on the routed layouts of both levels, and the two
ratios that it limits. The SRAMs are shown beside the standard cells at the 3 mW each that
sign-off assumes, since the kit's SRAM has a typical timing view and no power of its own.

All figures below come from ``make check-power-ratios`` in ``make signoff`` from a clean clone
of release 1.0 (commit 2d0d50f), on the final layouts (the top's ``6_1_eco`` database and the
tile's ``5_3_fill``), unless a row names another run. The same
target rebuilds every number in this report and writes the level and group table to
``build/checks/power/power_table.rst``.

Workloads
---------

Each workload is a run of the testbench, driven by a case that the reference model writes. All
three release both resets, write the NRZ coefficient set and the glitch weights (rise 6, fall 5),
leave every channel in NRZ at delay 0, commit, and then write the MUTE bits. The samples are
uniform random 16-bit words on every lane of every channel, valid on every cycle, muted or not.
The check replays each case on the reference model and reads every channel's registered mute
and its loaded mode at each ``dac_clk`` edge, so the table below is measured, not assumed.

.. list-table::
   :header-rows: 1

   * - workload
     - run
     - MUTE
     - channels live
     - ``dac_clk`` edges
     - edges with the channels live
   * - full load
     - ``test=workload``
     - 0x0
     - 0, 1, 2 and 3, in NRZ
     - 890
     - 74% each, and all four in NRZ on every one of the 600 edges of the sustained window
   * - partial
     - ``test=partial``
     - 0xC
     - 0 and 1, in NRZ
     - 610
     - 63% each; channels 2 and 3 never
   * - idle
     - ``test=idle``
     - 0xF
     - none
     - 530
     - none

Power is averaged over each whole run, reset and configuration included, as sign-off does for
its own workload. The check fails if the full load is not four channels live in NRZ over its
whole sustained window, or if partial and idle do not have two and no channels live.

Method
------

- Netlists: the final netlists of both levels, written from the routed databases, the tile's
  netlist once for all eight instances.
- Activity: the simulator runs the testbench on those netlists, without cell delays, and dumps
  every signal. The dump gives the activity of 99.92% of the 674,433 connected cell pins in every
  run (at least 95% is required). The other 510 pins take the clock's own activity. Glitches are
  not counted.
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

.. list-table::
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
     - 28.40
     - 10.24
     - 79.38
   * -
     - top's own
     - 6.42
     - 4.60
     - 2.46
     - 13.47
   * -
     - standard cells
     - 47.16
     - 33.01
     - 12.69
     - **92.85**
   * - partial
     - eight tiles
     - 18.75
     - 12.78
     - 5.01
     - 36.54
   * -
     - top's own
     - 3.11
     - 2.42
     - 1.56
     - 7.08
   * -
     - standard cells
     - 21.86
     - 15.19
     - 6.57
     - **43.62**
   * - idle
     - eight tiles
     - 1.91
     - 0.42
     - 1.17
     - 3.51
   * -
     - top's own
     - 0.48
     - 0.55
     - 0.89
     - 1.92
   * -
     - standard cells
     - 2.40
     - 0.97
     - 2.06
     - **5.43**
   * - any
     - eight SRAMs
     -
     -
     -
     - 24.00 (estimate)

.. list-table:: Ratios against the full load
   :header-rows: 1

   * - workload
     - standard cells
     - share of full load
     - limit
   * - partial, two of four channels
     - 43.62 mW
     - 47.0%
     - at most 60%
   * - idle, all channels muted
     - 5.43 mW
     - 5.8%
     - at most 15%

Under full load the tiles draw 9.88 to 9.95 mW each. In the partial run the four tiles of
channels 0 and 1 draw 8.74 mW and the four muted ones 0.40 mW. In the idle run the clock tree
and the registers that stay clocked take 4.46 of the 5.43 mW. The clock gates hold 99.7% of the tile's flops (3,282
of 3,293) and 98.8% of the top's (4,818 of 4,877), by ``make check-gated``.

Comparison with sign-off
------------------------

The sign-off runs give their own power figures, which judge each level as a macro of the next
(whole sign-off runs in the same ``make signoff``).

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
     - 13.37
     - 13.47
     - +0.10
   * - eight tiles
     - 80.23 (eight times the tile's run)
     - 79.38
     - -0.85
   * - eight SRAMs
     - 24.00
     - 24.00
     - 0
   * - total
     - 117.61
     - 116.85
     - -0.76

The tile's sign-off run loads every tile output with 5 fF and drives every input through a
BUFx4 cell, as the tile's constraints say. In the joined layout the outputs see their real nets,
which are shorter, so the tiles' combinational power is 0.10 mW lower each. The top's
sign-off run sees each tile as a Liberty cell that has no power, so the wire inside a tile
behind each tile input is not charged to the top's driver there, while this report charges it.
That and the exact slews at the tile pins make the 0.10 mW more at the top. Sequential and
clock-tree power agree within 0.01 mW a tile.

What is not covered
-------------------

- The SRAMs' power is the 3 mW that sign-off assumes for each. The kit's view is typical only and
  its power tables do not describe a real array, so every total that includes the SRAMs is an
  estimate. The standard-cell figures and the two ratios do not rest on it.
- Glitch power is left out, since the activity comes from a run without delays.
- Only TT is reported. Leakage of the standard cells is under 0.5% of their power at TT.
