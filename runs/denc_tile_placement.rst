Tile floorplan and placement
============================

We took the tile from the synthesized netlist through the floorplan, the power grid, the scan
flop swap, timing-driven global placement, port buffers, design repair and detailed placement
with ``make tile-place``. Timing is at SS with the sign-off SDC (5% derates early and late,
30 ps setup and 10 ps hold uncertainty), parasitics estimated from the placement, and ideal
clocks.

Floorplan
---------

The core is sized from the synthesized area plus what the scan swap adds, so that the placed
netlist starts at 57%. Each plain flop grows by about a quarter when it becomes a scan flop, and
sizing from the netlist alone would have started placement at 62%.

.. list-table::
   :header-rows: 1

   * - figure
     - TAPS = 7
     - TAPS = 9
   * - cells as synthesized (um2)
     - 2,181.1
     - 2,554.1
   * - after the scan swap (um2)
     - 2,392.4
     - 2,794.2
   * - core (um)
     - 76.68 x 54.81
     - 82.84 x 59.13
   * - die (um)
     - 78.84 x 56.97
     - 85.00 x 61.29
   * - scan flops
     - 2,899
     - 3,293
   * - utilization after detailed placement
     - 60.4%
     - 60.1%

The five M6 bands left to the top are each a third of a fifth of the die height, 4.09 um at
TAPS = 9, so they block 33.3% of the M6 tracks. The M6 supply straps run in pairs between the
bands and never cross one.

Two first tries were changed:

- Pins placed by the pin placer alone, with ``code_out`` kept in order as one group, were packed
  at the least distance of two M5 tracks (0.096 um) into 29.5 um of the south edge. We now spread
  ``code_out`` and ``feed_window`` evenly over their edges, at 0.26 um and 0.42 um, so that each
  lane column meets its own pins and the top has room between them.
- A VDD strap below each band and a VSS strap above it was refused by the grid generator, which
  needs the gap after a pair to be at least as wide as the gap within it. The pairs now sit in
  the gaps between the bands instead.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - TAPS = 7 WNS (ps)
     - TAPS = 7 TNS (ps)
     - TAPS = 9 WNS (ps)
     - TAPS = 9 TNS (ps)
   * - global placement
     - 0.1
     - 0
     - 4.3
     - 0
   * - detailed placement
     - -7.3
     - -10.3
     - 2.1
     - 0

Worst paths by group after detailed placement at TAPS = 9:

.. list-table::
   :header-rows: 1

   * - group
     - from
     - to
     - slack (ps)
   * - equalizer
     - ``lane[2].upper.u_lane.high_q[44]``
     - ``lane[2].upper.u_lane.product_q[80]``
     - 2.1
   * - counts
     - ``glitch[1].u_glitch.fall_q[1]``
     - ``glitch[1].u_glitch.correction[2]``
     - 26.0
   * - exchange
     - ``xw_code_in[11]``
     - ``glitch[0].u_glitch.fall_groups_q[4]``
     - 142.1
   * - inputs
     - ``ctl_mode[1]``
     - ``offset_q[25]``
     - 94.0
   * - outputs
     - ``encoder_unary_q[251]``
     - ``xw_code_out[62]``
     - 91.7

The worst equalizer path is the sum that joins the two half products. Synthesis built it as a
ripple of full adders, because the estimate met the clock with it::

    88.9   88.9 v lane[2].upper.u_lane.high_q[44]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    ...    (19 full adders and 4 majority gates)
    33.8  927.5 ^ _22329_/Y (XOR2x2_ASAP7_75t_L)
  -40.4  929.6   library setup time
           2.1   slack (MET)

At TAPS = 7 the worst path went from ``coefficient_q[8]`` through a fan-out of 25 into
``lane[1].lower.u_lane.high_q[19]``. Neither needs an RTL change at placement, but the product
sum has no margin for the clock tree, so it is the first path to watch after it.

The exchange path of the odd tile, from ``xw_code_in`` into the AND terms and first carry-save
levels, has 142 ps to spare of the 570 ps that its budget leaves.

Not checked
-----------

- Clocks are ideal. Hold (6 ps) and the port budgets will move once the tree is built and the
  SDC is read again with ``at_mean_arrival``.
- The scan chains are not stitched. Each scan flop's SI is tied to its own QN until then.
- No routing, so congestion under the M6 bands is judged only by the placer's estimate.
