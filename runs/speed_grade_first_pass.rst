First full pass at 0.8 ns
=========================

We took both levels from the sources through synthesis, floorplan, placement, scan, clock
trees, route, fill, GDS and the whole sign-off at 0.8 ns, then ran the views, flat timing, the
hold-cell and SRAM reports and the project's checks. Every figure below comes from these runs on
the inputs of commit 7d28886, at four threads.

Tile
----

The floorplan took the outline from the netlist (3,269.6 um2 as synthesized, 3,613.7 um2 after
the scan swap): a core of 94.500 x 67.500 um in 250 rows of 1,750 sites, 57.00% with the spare
clusters against the planned 57%, so S1's floorplan check passes. Placement met 0.8 ns under
ideal clocks with the flow's 10 ps margin (+2.6 ps at SS). The router ended with no violation.

The first sign-off failed on four checks, each fixed before the second run:

- ``sdc``: the configuration still held the 1.5 shares of the period (inputs 40%). It now holds
  the plan's budgets at 0.8 ns (``ctl_*`` 18.75%, feed, configuration, reset and scan 37.5%,
  exchange in 32.5% and out 71.25%, ``code_out`` 65%).
- ``power`` and ``ir``: the tile's design file still clocked the workload at 1.0 ns.
- ``electrical``: 20 pins over the 320 ps slew limit, the worst at ``partner_q[27]/D`` with
  416 ps. The hold repair, which runs at FF alone, had sized ``xe_code_in``'s input buffers into
  delay cells driving 89 um of wire to the partner register on the west side. The repair now
  keeps the slew at FF under 140 ps, as the top's does.

::

    SIGNOFF OPEN denc_tile (not signed off): 24 passed; open: coverage, mutants
    figures: synth_cells=21144 die_area_um2=6733.3 core_area_um2=6378.8 cell_area_um2=3810.8
      power_mw=15.134 period_ns=0.8 setup_slack_ns=0.029126 hold_slack_ns=0.003811

Both open checks are the locked ``denc_tile_tb`` (design review G1). The reset path into the code
register, the worst path of trial synthesis (G3), has +89.1 ps at sign-off.

Top
---

The floorplan placed the eight tiles in one row with channels of 9.996 um and took the height
from the cells at 52%: 863.298 x 130.680 um, 51.98% with spare cells at the floorplan and
53.03% after placement. Placed timing at SS was +74.0 ps (setup) and +17.3 ps (hold).

Global routing did not end clean. After the congestion passes 148 tracks of overflow remained,
mostly on M2 and M4, and the tightest area (306.7, 98.0) um lies north of the tile row, where
every channel's configuration and window wires run east from the register file. The detailed
router still finished with no violation. This is the first thing to clear in closure, ahead of
any timing work, since the rule is to route only with no overflow.

::

    SIGNOFF FAIL denc_top (not signed off): 26 passed; failed: power, ir; open: levels
    figures: synth_cells=14885 die_area_um2=1.1282e+05 cell_area_um2=3462.2 period_ns=0.8
      setup_slack_ns=0.002157 hold_slack_ns=0.007116 max_delays_ns=0.64

The locked bench runs ``apb_clk`` at ten ``dac_clk`` periods, 8 ns at 0.8 ns. Sign-off's power
check allows no clock faster than the SDC's 10 ns, so the top's power and drop are not judged
(design review G2, ``signoff/pending``). The project's power runs at 0.8 ns stand in for the
power, and nothing stands in for the drop.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
     - 1.5 at 1.0 GHz (tile, top)
   * - setup at SS, sign-off
     - +29.1 ps
     - +2.2 ps (``smp_data`` into ``input_word[58]``)
     - +26.7, +153.7 ps
   * - hold at FF, sign-off
     - +3.8 ps
     - +7.1 ps
     - +6.3, +8.7 ps
   * - flat timing, func SS setup, FF hold
     -
     - +2.1 ps, +7.0 ps (``code_q[237]`` in tiles 2 and 3)
     - +26.8, +6.3 ps
   * - flat timing, shift SS setup, FF hold
     -
     - not known (the +4,636 ps first given here is the ``dac_clk`` group alone, run record
       "Commit across a dac reset"), +7.0 ps
     - +104.0 ps, +6.3 ps
   * - SRAM paths, estimates on the typical view
     -
     - setup +181.0 ps (write data, SS), hold +13.2 ps (write data, FF)
     - +221.6, +10.2 ps
   * - ``dac_rst_n`` of the eight tiles, from the channels' ``tile_rst_n`` registers, against
       the tile's 300 ps budget
     -
     - setup +205.4 ps (``tiles[7]``), hold +70.2 ps (``tiles[6]``)
     -
   * - static IR drop
     - 0.82% (limit 1%)
     - not judged
     - 0.63%, 1.56%
   * - hold cells, and cells sized for hold
     - 224 and 110
     - 1,037 and 44 (1,023 on ``smp_*``)
     - 437; 989 and 34
   * - flops behind clock gates
     - 99.7%
     - 98.6%
     - 99.7%, 98.8%
   * - SLVT share of cells
     - 16.6%
     - 7.2%
     - 11.2%, 1.3%
   * - latency, codes a cycle
     - 19, 32
     - 19, 32
     - 16, 32

Power at TT over the full-load window, on the routed netlists of both levels with sign-off's
parasitics (``make check-power-ratios``, runs at ``+period_ns=0.8``):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.25 GHz
     - 1.0 GHz (release 1.5)
   * - eight tiles
     - 165.86 mW
     - 98.84 mW
   * - top's own cells
     - 21.94 mW
     - 16.83 mW
   * - standard cells
     - 187.79 mW
     - 115.67 mW
   * - idle against full load
     - 2.1%
     - 2.3%
   * - two of four channels against full load
     - 52.3%
     - 52.5%

The bench's fixed ratio runs ``apb_clk`` at 8 ns in these runs, 25% faster than its 10 ns. Over
the windows the APB is idle and the register groups' clock gates are closed, so the faster clock
reaches only the ungated part of the ``apb_clk`` tree and the synchronizers. Both lie within the
top's own clock and sequential power of the idle window (1.01 and 0.26 mW), so the faster clock
adds at most a fifth of that, 0.25 mW: 0.14% of full load, and 0.1 point on the idle ratio.

The standard-cell power rises by 62%, not the 40 to 45% of the plan. The clock alone gives 25%,
and the tile's registers rose from 3,293 to 4,720 (43%), most of them clocked in every cycle of
full load. The SRAMs add 30 mW (eight at 3.75 mW).

Flow against sign-off
---------------------

Worst slack by group of endpoints, setup at SS and hold at FF, on the flow's own extraction of
the final database against sign-off's timing record of every endpoint (``make
tile-group-slack``, ``make top-group-slack``, run again on the freeze rebuild). The flow's
sessions take sign-off's reference registers, so that the port budgets count from the same
register. Tile, setup then hold::

    group          flow  sign-off     gap  endpoint at sign-off
    equalizer      24.8      29.1    -4.3  lane[1].lower.u_lane.middle_q[99]$_DFF_P_/D
    offset         31.2      36.3    -5.1  offset_q[53]$_DFF_P_/D
    encoder       172.2     177.8    -5.6  encoder_unary_q[50]$_SDFF_PP0_/D
    counts         29.8      35.4    -5.6  glitch[2].u_glitch.correction[0]$_DFF_P_/D
    code           84.9      89.1    -4.2  code_q[295]$_SDFF_PP0_/D
    registers      24.8      29.1    -4.3  lane[1].lower.u_lane.middle_q[99]$_DFF_P_/D
    code_out       97.8     123.0   -25.2  code_out[6]  over
    exchange_out     32.4      48.5   -16.1  xe_code_out[36]  over

    group          flow  sign-off     gap  endpoint at sign-off
    equalizer      17.9      17.3     0.6  lane[3].upper.u_lane.product_q[82]$_DFF_P_/D
    offset         25.8      25.1     0.7  offset_q[37]$_DFF_P_/D
    encoder        22.7      22.3     0.4  encoder_value_q[2]$_SDFF_PP0_/D
    counts          8.1       7.9     0.2  glitch[0].u_glitch.rise_level_q[40]$_DFF_P_/D
    code           18.9      18.2     0.7  code_q[161]$_SDFF_PP0_/D
    registers       7.2       3.8     3.4  partner_q[37]$_DFF_P_/D
    code_out       16.6      31.4   -14.8  code_out[235]  over
    exchange_out     43.6      52.9    -9.3  xe_code_out[54]

Top, setup then hold::

    group          flow  sign-off     gap  endpoint at sign-off
    feed_window    249.6     251.8    -2.2  tiles[3].u_tile/feed_window[138]
    ctl            93.6     100.4    -6.8  tiles[2].u_tile/ctl_hold
    cfg            65.8     103.0   -37.2  tiles[7].u_tile/cfg_coef[140]  over
    exchange      324.5     319.0     5.5  tiles[5].u_tile/xw_code_in[16]
    sram_write    176.3     180.9    -4.6  chan[1].u_channel.u_feeder.u_sram_west.u_macro/wdata_in[21]
    sram_read     196.9     200.5    -3.6  chan[0].u_channel.u_feeder.u_sram_east.u_macro/ren_in
    registers       5.4       2.2     3.2  chan[2].u_channel.u_feeder.input_word[58]$_DFF_P_/D
    code_out      210.6     262.0   -51.4  code_out[2230]  over
    apb_out       161.2     200.4   -39.2  apb_prdata[0]  over

    group          flow  sign-off     gap  endpoint at sign-off
    feed_window     45.8      43.5     2.3  tiles[7].u_tile/feed_window[35]
    ctl            62.1      64.4    -2.3  tiles[1].u_tile/ctl_mode[1]
    cfg            57.6      56.6     1.0  tiles[3].u_tile/cfg_coef[88]
    exchange       49.6      52.4    -2.8  tiles[3].u_tile/xw_code_in[62]
    sram_write     14.4      13.2     1.2  chan[1].u_channel.u_feeder.u_sram_east.u_macro/wdata_in[15]
    sram_read      13.6      12.6     1.0  chan[2].u_channel.u_feeder.u_sram_west.u_macro/raddr_in[3]
    registers       9.2       7.2     2.0  chan[0].u_channel.u_feeder.input_word[82]$_DFF_P_/D
    code_out       17.9      21.7    -3.8  code_out[851]
    apb_out        93.6      89.2     4.4  apb_pready

Inside both levels the flow reads setup 2 to 7 ps worse than sign-off, and hold within 3.4 ps,
in either direction. Four gaps pass 10 ps:

- The top's ``cfg`` group, setup, -37.2 ps. Its worst path in the flow ends at
  ``tiles[0].u_tile/cfg_coef[51]`` at +65.8 ps, where sign-off reads +107.8 ps. Timed again in
  the project's own session on sign-off's SPEF (``flow/denc_top/open_signoff.tcl``) it reads
  +107.6 ps, so the gap lies in the wires. The path runs through a delay cell from the hold
  repair and a buffer driving the wire over the tile (``load_slew13299``). The flow extracts
  19.3 fF on that wire where sign-off has 15.5 fF, and 9.4 fF where it has 8.0 fF ahead of it,
  so the data path is 37 ps slower in the flow, most of it in those two cells and the wire. The
  slew at the tile pin is then 185 ps against 152 ps, which lengthens the tile's setup time by
  5 ps, and the tile's clock arrives 8 ps earlier in the flow. Sign-off's launch clock, 9 ps
  later, takes back part of the sum.
- The output ports in setup: the tile's ``code_out`` (-25.2 ps) and exchange outputs
  (-16.1 ps), the top's ``code_out`` (-51.4 ps) and APB outputs (-39.2 ps), and the tile's
  ``code_out`` in hold (-14.8 ps). The wires are not the cause. On sign-off's SPEF, in the
  project's session with the same reference register, the top's ``code_out[2230]`` reads
  +213.0 ps against the flow's +210.6 ps and sign-off's +262.0 ps, and the tile's
  ``code_out[6]`` arrives within 1 ps on both sets of wires. The gap lies in where the budget is
  anchored. The flow counts it from the reference register's own clock path, derated early at
  capture, with only that register's common path as credit (7 ps for ``code_out[2230]``).
  Sign-off counts it from the mean clock arrival. The lock ECO's run record found the same
  49.5 ps on the APB read of release 1.5.

Every gap above 10 ps leaves the flow pessimistic, so the flow's aims stay as they are until
closure: setup 10 ps in the tile and 30 ps at the top, hold 5 ps with 2 ps (tile) and 4 ps (top)
for the extraction. One gap runs the other way: the tile's hold at ``partner_q`` from
``xe_code_in`` reads 3.4 ps better in the flow than at sign-off, over the tile's 2 ps
extraction margin, which is why the tile's hold ended at +3.8 ps. Closure raises that margin to
4 ps.

RTL freeze and a trial on the SRAM pairs
----------------------------------------

At the RTL freeze (commit cf54d2f) both floorplans take the outlines of this pass as fixed
numbers, and the top's pins come from a table written from this pass's routed DEF. ``make
signoff`` from the frozen floorplans gave every sign-off figure of this pass again, equal to
the last digit at both levels.

The global route's overflow lay in the band between the tile row and the SRAM pairs of
channels 1 and 2, at the pairs' outer edges (y from 70 to 90 um). We placed the pairs against
the north edge instead of in the middle of the strip (commit 9a846c3):

.. list-table::
   :header-rows: 1

   * - SRAM pairs
     - overflow after global route
     - top setup at SS, sign-off
   * - middle of the north strip
     - 148 tracks, tightest area 108%
     - +2.2 ps
   * - against the north edge
     - 55 tracks, tightest area 103%
     - -54.9 ps, ``smp_data[136]`` into ``input_word[8]``, 68 endpoints

The input registers of the samples then lie below the SRAMs, away from the frozen north pins,
and their paths no longer fit the 270 ps that the input budget leaves. The trial was reverted
(commit 28e1477). The remaining overflow sits in the band just above the tile row, where the
channels' registers feed the tiles' north pins, and is left to closure.

Carried items
-------------

The two items that release 1.5 left for a base-layer release were looked at again:

- The 516 ``smp_*`` input registers now sit at the mean clock arrival (242.5 ps against the
  mean of 242.0 ps at FF, from 235.7 to 251.9 ps), where 1.5 clocked some 31 ps late. Without
  hold cells their hold slack is still -49.4 to -15.5 ps (mean -37.8 ps): with the
  specification's least input delay of 0 at the mean arrival, the input buffer alone does not
  cover the register's hold time, the 10 ps uncertainty and the late derate of the capture clock.
  The 1,023 hold cells (40.9 to 64.2 ps on a path) follow from that budget. A negative skew on
  these registers would cut them, but their setup slack is +2.2 ps, so it stays as it is.
- No top spare cluster lies in the ``code_out`` strip any more: all 20 clusters sit north of
  the tile row (``make check-spare-distance``). The largest distance from a logic cell to a
  spare cell is 85.9 um, from a scan input buffer on the west edge, as in 1.5.

Not run or still open
---------------------

- Sign-off's power and IR at the top, and with them the project's IR-sum check, which fails for
  want of the top's figure. The top's drop at 1.25 GHz is not known, so the denser M8 and M9
  straps are not yet judged against S1's cut of 15%.
- The global route's overflow at the top (above), which the trial with the SRAM pairs did not
  clear.
- Tile hold at +3.8 ps is under the flow's aim of +5 ps. Top setup at +2.2 ps rests on
  ``smp_data`` into the input registers behind their hold cells (above).
- The test patterns and the tile's mutants (G1). The hand-off set was built on the freeze
  rebuild (``make handoff``), and its LEF, port timing and reference register checks pass.
- Placement and repair still price power by a full-load run at 1.0 ns. The activity scales by the
  clock alone, so the weights keep their ratios.

The routed top (``doc/images/denc_top_route_2_0.png``) and tile
(``doc/images/denc_tile_route_2_0.png``) of this pass:

.. image:: ../doc/images/denc_top_route_2_0.png

.. image:: ../doc/images/denc_tile_route_2_0.png
