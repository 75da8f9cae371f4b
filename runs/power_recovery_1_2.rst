Power recovery of release 1.2
=============================

Release 1.1 recovered the top's hold cells, but the top's own full-load power rose from 13.47
to 13.85 mW over the whole run, and the eight tiles draw 103.55 of the 121.32 mW of
standard-cell power over the full-load window. We first broke the power of both levels down
by cell class, then changed the flow where each class draws more than it needs, and judged each
change on the layouts of the stage where it acts and on sign-off's parasitics. Function, RTL
(frozen at bcdae81) and the testbench are unchanged.

Where the power goes
--------------------

``make power-classes`` sums the power check's per-instance figures by class. On a clean build
of 4c0d9a1, which gave every figure of release 1.1 again, the full-load window reads:

.. list-table:: Full-load window at 1.1, mW (each tile is the mean of eight)
   :header-rows: 1

   * - class
     - tile cells
     - tile
     - top cells
     - top
   * - flops
     - 3,283
     - 6.554
     - 4,877
     - 8.239
   * - datapath logic
     - 13,595
     - 3.990
     - 10,065
     - 3.880
   * - clock tree buffers
     - 83
     - 1.622
     - 323
     - 3.408
   * - hold and delay cells
     - 980
     - 0.297
     - 632
     - 0.128
   * - port buffers
     - 928
     - 0.283
     - 3,097
     - 1.607
   * - repair buffers
     - 438
     - 0.191
     - 4,321
     - 0.490
   * - clock gates, scan enable tree, ties
     - 257
     - 0.008
     - 865
     - 0.018
   * - total
     -
     - 12.944
     - 
     - 17.769

The flops' share is their clock pins, whose internal power is flat over clock slews of 20 to
80 ps in the kit's tables, and every register loads on every edge at full load, so it cannot
be recovered without changing the RTL. Clock tree buffers, hold cells, port buffers and
the datapath can.

``make tile-hold-cells`` counts the tile's hold cells as the top's report does. Of the 980 at
1.1, 322 were on shift hops into SI, 415 on the feeder inputs (``feed_window``), 143 on the
exchange inputs, 91 on the control inputs and 9 on ``scan_in``. The top's 632 were 512 on the
sample inputs, 60 on ``code_out``, 53 on shift hops, 2 into the SRAMs, 3 between registers and
2 sized buffers on ``scan_in``.

Causes and fixes
----------------

Tile hold cells
~~~~~~~~~~~~~~~

The tile's chains were stitched by location before the clock tree, so consecutive flops often
sat on different leaves, and hold was repaired on placement wires at the tree and again at
global route, to 10 ps. Now the chains are stitched again after the tree, leaf by leaf: the
leaves are walked in eight rows and each leaf's flops nearest first, and the sequence is cut
into the same four lengths, so the port cells keep their polarity. 68 of 3,289 hops change
leaf. Hold is repaired once, in a new stage ``5_3_eco`` after detailed routing, at FF alone on
extracted wires, missed ends only, to 5 ps plus 2 ps for the router's extraction, with the
kit's delay cells let in for that repair, as the top does.

The margin needs nothing for flat timing. Flat timing at the top now lists the worst hold
between the registers of each tile, and on 1.1 every tile read +8.9 ps at ``code_q[151]/SI``,
exactly the tile's own figure for its shift paths: the top's clock adds a common latency and
takes nothing from the tile.

Tile clock tree
~~~~~~~~~~~~~~~

The tile's leaves are bound by their fanout of 64 registers, not by slew
(``LPN-0154``), and with BUFx12 as the smallest cell of the list every leaf was a BUFx12 or
BUFx12f. With BUFx6f to BUFx16f and a 60 ps aim at SS the leaves are BUFx10. Sign-off reads
42.1 ps of clock slew at TT against 60 and 7 ps of port-register skew against 50.

Tile datapath and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``repair_timing -recover_power`` changed no cell at global route, with or without the small
cells let in (``tools/logs/denc_power_1_2.rst``). Instead, placement and every repair stage
price power by the activity of tile 0's ports in the full-load run of the testbench on the
RTL (built by make as ``build/power_test/workload.vcd``), with power worth 2% of area a percent
and period 4%. That also lines the registers up for their clock (clock wire 3,065 um against
3,842) and shortens the busy data nets. The placed netlist still proves equal to the RTL.

Tile ``code_out`` port buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``code_out`` bit was an inverter behind its code register, then the tile's port buffer,
then, a few microns below the pin, the top's port buffer. The tile's 308 buffers are left out;
the exchange outputs keep theirs. The top's buffer stays, so the macro's ports keep a buffer at
the port.

Top ``code_out`` hold
~~~~~~~~~~~~~~~~~~~~~

The layout tool times an output port's hold from the late clock arrival at the budget's
reference register, less the reconvergence credit, and sign-off's timer from the early arrival.
At FF the flow read every ``code_out`` port 23.2 to 30.9 ps worse than sign-off
(``code_out[1610]``: 8.5 ps against 38.6 ps), and the setup repair at global route, which also
mends hold that it finds broken, put two cells on each of 30 ports (32 ends). The stages and
the reports on sign-off's SPEF now set the minimum output delays from the early arrival; on the
1.1 database the flow then reads ``code_out`` within -0.4 to +2.1 ps of sign-off, and the
global-route stage finds no ``code_out`` port to pad.

Top ``scan_in``
~~~~~~~~~~~~~~~

On sign-off's SPEF the layout tool agrees with sign-off within 0.2 ps on all 41 ``scan_in``
ports, in func and shift. The difference lies in the router's extraction, which gives about
20% more wire capacitance on M2 (about 5% on M3 to M5) than sign-off's, so the data path from
the port to the tile pin reads up to 23 ps slower (``scan_in[21]``: 327.5 ps against 304.2 ps).
The largest gaps are on ports with 200 to 460 ps of hold slack. No extraction setting of the
router closed it (``-context_depth`` 1 and 2, older engines, a lower coupling threshold), so it
stays listed.

Top clock tree
~~~~~~~~~~~~~~

We rebuilt release 1.0's layout from commit 2d0d50f on this machine: its tree had 244 buffers
(203 on ``dac_clk``, 41 on ``apb_clk``), as recorded. Release 1.1's clock stage on 1.0's
placement built 290 (233 and 57), and on 1.1's own placement 311 (263 and 48). The clock call
and its settings are the same in both releases, so the tree grew with the timing that it was
given (1.1's tile views, written from sign-off's parasitics) by 46 buffers and with the
placement by 21. The tree builder plans skew on purpose, within ``-max_skew``, from the
timing of the moment, and with the same settings its count swung between 258 and 321 on the
trial layouts of this release. With ``-max_skew 0`` it builds a plain balanced tree: 258
buffers and 0.27 mW less over the window than the same layout with skew on purpose (321).

A 60 ps slew aim at the top cut the tree to 240 buffers but raised the insertion delay at FF
by 34 ps, and with it the on-chip-variation spread that the sample inputs' hold must cover:
804 hold cells, 197 ports with two. Smaller cells in the top's list (BUFx6f to BUFx16f) gave
more buffers (308 and 327). Power-priced placement at the top lined registers up but gave 325
buffers and 690 hold cells. None of these was kept.

Top's own chains
~~~~~~~~~~~~~~~~

The top's eight ``dac_clk`` chains and its ``apb_clk`` chain are stitched again after the tree,
leaf by leaf, as the tile's are, with each synchronizer's second stage kept behind its first:
141 of 4,658 ``dac_clk`` hops change leaf, and the shift hops take 3 hold cells against 53.

Top hold margin and slew
~~~~~~~~~~~~~~~~~~~~~~~~

At a 2 or 3 ps extraction margin sign-off read hold at +4.97 and +4.56 ps on shift hops from a
feeder into the tile reset registers, which sit alone on late leaves: the flow reads these
3.4 ps better than sign-off. The margin is 4 ps. Two trial layouts failed sign-off's slew
limit at SS on long scan-in nets (up to 395 ps against 320): the repair rounds on routed wires
price most nets quickly and passed them, and the ECO's hold repair, which runs at FF alone,
sized a scan-in port buffer into a delay cell (166 ps at FF, 376 ps at SS). Every net's slew is
now checked once more on full extraction after the setup rounds, and the ECO keeps FF slews
under 140 ps, the SS limit scaled by that ratio.

Runs that decided
-----------------

Tile trials were judged by sign-off's own power run of the tile (its own workload, whole run,
``--only power``) and by the flow's timing after each stage; the last ones and the top's by the
full-load window of ``make check-power-ratios`` and ``make power-classes`` on sign-off's
parasitics of ``--only slack,electrical`` runs. The tile takes about a minute from netlist to
fill and the top four, so every trial was taken to the routed layout.

.. list-table:: Tile trials, sign-off's own tile workload (1.1: 10.029 mW)
   :header-rows: 1

   * - trial
     - change
     - mW
     - result
   * - 1
     - hold once at FF on extracted wires, chains by leaf
     - 9.835
     - kept; hold cells 980 to 368, sign-off hold +7.0 ps
   * - 2
     - ``repair_timing -recover_power`` at global route, with and without the small cells
     - no change
     - dropped, the repair moved no cell
   * - 3
     - power worth 1% of area a percent (registers lined up)
     - 9.846
     - clock wire -18%, but more repair buffers
   * - 4
     - as 3, with random port activity
     - 9.828
     -
   * - 5
     - as 3, with the full-load run's port activity
     - 9.720
     -
   * - 6
     - power 2%, period 4%, full-load activity
     - 9.689
     - kept
   * - 7
     - power 1% with slack spent on power
     - 9.720
     -
   * - 8
     - power 3%, period 6%
     - 9.529
     - no gain over 9.526 with 2% and 4%
   * - 9
     - clock aim 70 ps, cells as before
     - 9.677
     - leaves stay BUFx12, bound by fanout
   * - 10
     - BUFx6f to BUFx16f, aim 45 ps
     - 9.741
     - 127 buffers
   * - 11
     - BUFx6f to BUFx16f, aim 60 ps
     - 9.549
     - kept; 74 buffers, BUFx10 leaves, 42.1 ps at TT

.. list-table:: Full-load window of trial layouts, mW (1.1: tile 12.944, top 17.769)
   :header-rows: 1

   * - trial
     - tile
     - top
     - top whole run
     - top clock buffers
     - top hold cells
     - top sign-off
   * - tile trials 1 and 6, top with output hold fix
     - 12.496
     - 17.348
     - 13.478
     - 258
     - 529 (ECO)
     - hold +4.97 ps, slew over at SS
   * - tile without ``code_out`` buffers, clock 11; top aim 60 ps, margin 3 ps
     - 12.295
     - 17.572
     - 13.650
     - 240
     - 804
     - slew over at SS
   * - same tile; top aim 45 ps, skew on purpose, margin 3 ps
     - 12.294
     - 17.870
     - 13.934
     - 321
     - 571
     - passes, hold +6.9 ps
   * - same tile; top without skew on purpose
     - 12.295
     - 17.649
     - 13.739
     - 258
     - 619
     - hold +4.56 ps, slew over at SS

Before and after
----------------

Release figures are those of ``make signoff`` for release 1.2 (run record "Release 1.2"); 1.1's
come from the clean build of 4c0d9a1. Power is standard-cell power at TT on sign-off's
parasitics, the full-load run.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - each tile, window (mean of eight)
     - 12.944 mW
     - 12.294 mW (-5.0%; 4.96% to 5.10% by tile)
   * - eight tiles, window / whole run
     - 103.55 / 79.39 mW
     - 98.35 / 75.45 mW
   * - top's own cells, window / whole run
     - 17.77 / 13.85 mW
     - 17.10 / 13.33 mW
   * - all standard cells, window / whole run
     - 121.32 / 93.24 mW
     - 115.45 / 88.78 mW
   * - partial and idle against full load, windows
     - 52.4%, 2.1%
     - 52.3%, 2.1%
   * - tile hold cells by class (``make tile-hold-cells``)
     - 980: 322 shift, 415 feeder, 143 exchange, 91 control, 9 ``scan_in``
     - 301 and 70 sized: 4 shift, 194 feeder, 63 exchange, 106 control, 4 ``scan_in``
   * - top hold cells by class (``make top-hold-cells``)
     - 632: 512 sample inputs, 60 ``code_out``, 53 shift, 2 SRAM, 3 registers, 2 ``scan_in``
     - 602: 562 sample inputs, 0 ``code_out``, 3 shift, 14 SRAM, 8 ``scan_in``, 15 other
   * - clock tree buffers, tile / top
     - 83 / 311 and 12 SRAM branch
     - 76 / 258 and 12 SRAM branch
   * - cells placed, tile / top
     - 19,501 / 24,691
     - 18,892 / 24,222
   * - cell area, tile / top
     - 3,019.3 / 3,297.2 um2
     - 2,962.3 / 3,311.9 um2
   * - setup at SS, tile / top / flat
     - +31.1 / +144.8 / +30.9 ps
     - +39.0 / +70.1 / +38.9 ps
   * - hold at FF, tile / top / flat, func and shift
     - +4.9 / +5.7 / +5.7 ps
     - +6.9 / +6.4 / +6.9 ps
   * - IR drop, tile / top VDD / top VSS / sum
     - 0.75 / 1.48 / 1.10 / 2.23%
     - 0.62 / 1.63 / 1.20 / 2.26%

The top's setup slack fell from +144.8 to +70.1 ps. Its worst path is now the sample input
``smp_valid[3]``, with its 500 ps budget, into the input registers of channel 3's feeder, which
take the hold cells of the sample inputs. The cause was not traced further; the flow's setup
margin of 30 ps holds.

What was not checked
--------------------

- The tiles meet their target by 0.02 mW in all: eight tiles draw 98.35 mW against 98.37.
  By tile the saving is 4.96% to 5.10% of each tile's own 1.1 figure, so four tiles save a
  little under 5% each and four a little over.
- Power is read at TT from runs without delays, so glitch power is left out, as before.
- The tile's placement prices the ports of tile 0 alone. The other tiles carry the same kind of
  traffic, and their window figures lie within 0.07 mW of one another, but their own ports were
  not played.
- The FF to SS slew ratio of 0.44 behind the ECO's 140 ps limit comes from one long net.
- The flow's output hold now follows sign-off's reading and is lenient at SS by design, where
  ``code_out`` has over 36 ps to spare at sign-off.
- The trial layouts were judged on the power check of the whole design, not on global-route
  estimates, because a trial took under five minutes to route.
