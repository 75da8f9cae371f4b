Hold cells of the top recovered
===============================

Release 1.0 placed 2,518 hold cells in the top and sized 1,285 port buffers into delay cells
(record "Hold cells of the top"). For release 1.1 we looked for the cause of each class on the
1.0 layout, changed the flow at that cause, and judged each change at the stage where it acts.
Function and RTL are those of the freeze at bcdae81, and the testbench is that of 1.0. The
figures of the last column come from ``make signoff`` in a clean clone of 341445e, timed on
sign-off's parasitics by ``make top-hold-cells`` and ``make top-sram-timing``, and the power
from ``make check-power-ratios``. The 1.0 power figures were read again by the present power
check on the 1.0 build; its whole-run figures equal those of 1.0's own check.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - 1.0 (2d0d50f)
     - 1.1 (341445e)
   * - hold cells at the ``smp_*`` inputs, and sized
     - 932 and 378
     - 512 and 0
   * - at the ``scan_in`` inputs, and sized
     - 8 and 9
     - 0 and 2
   * - on ``code_out`` paths, and sized
     - 921 and 898
     - 60 and 0
   * - at the SRAM inputs
     - 567
     - 2
   * - on scan shift into SI
     - 90
     - 53
   * - between the top's registers
     - 0
     - 3
   * - hold cells and sized delay cells in all
     - 2,518 and 1,285 (3,803)
     - 630 and 2 (632)
   * - cells placed in the top
     - 26,472
     - 24,691
   * - cell area of the top (um2)
     - 3,384.6
     - 3,297.2
   * - clock tree buffers, ``dac_clk`` and ``apb_clk``
     - 203 and 41
     - 263 and 48, and 12 for the SRAMs
   * - top setup at SS, sign-off (ps)
     - +135.4
     - +144.8
   * - top hold at FF, sign-off, func and shift (ps)
     - +10.5
     - +5.7
   * - top output hold at FF, ``code_out``, sign-off (ps)
     - not recorded
     - +38.6
   * - flat setup at SS and hold at FF (ps)
     - +30.9 and +8.9
     - +30.9 and +5.7
   * - SRAM read address setup at SS, estimate (ps)
     - +209.3
     - +209.1
   * - SRAM hold at FF, read address, write address, write data, estimate (ps)
     - +14.5, +14.4, +16.9
     - +16.7, +8.0, +10.7
   * - top's own power, whole run: sequential, combinational, clock tree, total (mW)
     - 6.41, 4.60, 2.46, 13.47
     - 6.42, 4.57, 2.86, 13.85
   * - top's own power, steady window (mW)
     - 8.23, 6.14, 2.93, 17.30
     - 8.24, 6.10, 3.43, 17.77
   * - tiles' power, whole run and steady window (mW)
     - 79.38 and 103.54
     - 79.39 and 103.55
   * - standard cells of both levels, whole run and steady window (mW)
     - 92.85 and 120.84
     - 93.24 and 121.32
   * - sign-off's power of the top at TT (mW)
     - 117.61
     - 117.98

Padding of ends that met the margin
-----------------------------------

The 921 cells on ``code_out`` and most of the 1,289 resized buffers came from the repair after
detailed routing. Its log shows five failing ends and 1,361 new cells::

    [INFO RSZ-0046] Found 5 endpoints with hold violations.
    [INFO RSZ-0132] Resized 1289 instances.
    [INFO RSZ-0032] Inserted 1361 hold buffers.

We routed the 1.0 database of global routing again in a scratch session and timed it at FF on
the router's extraction before the repair: the worst ``code_out`` hold was 17.7 ps, no
``code_out`` port stood under 10 ps, and one ``smp_*`` input stood under 5 ps. The router's
hold repair also pads ends that already meet its margin, unless it is told to pad missed ends
only. With that setting the same database took 4 cells and one resize, and its worst hold was
6.1 ps. The setting now stands in the layout hooks (``tools/README.rst``).

Reference register chosen on stale wires
----------------------------------------

The port budgets count from the register nearest the mean clock arrival, which the SDC picks
when it is read. Every stage read the SDC before its parasitics, so after routing the flow
timed the ports from a register chosen on other wires. On the final 1.0 layout at FF:

.. list-table:: Reference register at FF on the 1.0 layout (ps, midway between early and late)
   :header-rows: 1

   * - session
     - mean of 4,669 registers
     - reference
   * - router's extraction, SDC read before it
     - 220.3
     - 215.8 (``chan[3]`` ``current_word[121]``)
   * - sign-off's SPEF, SDC read after it
     - 224.4
     - 224.4 (``chan[3]`` ``window_odd[43]``)

Against a session of the same timer on sign-off's SPEF, the flow read ``code_out`` hold 4.1 to
6.3 ps better and ``smp_*`` hold 1.5 to 4.4 ps worse. With the SDC read again after the
extraction the two agreed within -0.7 to +1.6 ps on ``code_out`` and -0.1 to +2.8 ps on
``smp_*``. Each stage now reads the SDC again once its wires are estimated or extracted.

One corner for hold
-------------------

With SS and FF in one session the SDC takes a register near the mean at both corners. The
clock reconvergence credit of a ``code_out`` path is the early-to-late spread where the tile's
clock leaves the reference register's, so it follows that register's place in the tree. In a
trial layout with hold repaired in the two-corner session, tile 5's paths got 15.6 ps of credit
in the flow and 7.4 ps with another register near the mean. Hold is now repaired once, in the
ECO stage, with FF alone loaded, as sign-off times it. Setup is repaired on routed wires with
SS and FF, with no hold repair. Many registers lie within a fraction of a picosecond of the
mean, and the layout tool and sign-off's timer pick among them with their own code: on the
final layout the ECO stage took ``chan[1]`` ``current_word[83]`` and sign-off's timer at FF
``chan[1]`` ``window_odd[142]``. ``make top-hold-cells`` and ``make top-sram-timing`` now read
sign-off's registers from its timing record.

Flow against sign-off
---------------------

We compared the flow's last timing with the endpoint list of the top's sign-off run
(``timing/func/FF/sta.tsv``) on the final layout. The flow's side is the router's extraction
with the SDC read on it at FF alone, as in the ECO stage.

.. list-table:: Hold at FF on the final layout, flow less sign-off's list (ps)
   :header-rows: 1

   * - ends
     - flow less sign-off
     - mean
     - worst in sign-off's list
   * - 512 ``smp_*`` inputs
     - -1.7 to +2.8
     - +0.4
     - 10.4
   * - 324 SRAM inputs under 20 ps
     - +0.4 to +6.2
     - +1.6
     - 8.0
   * - 41 ``scan_in`` ports
     - -5.9 to +23.3
     - +4.1
     - 7.5
   * - 2,464 ``code_out`` ports (output hold)
     - -30.9 to -23.2
     - -27.5
     - 38.6

On the inputs the flow and sign-off agree within 3 ps. The SRAM inputs read up to 6.2 ps
better in the flow, more than the 2 ps that the repair adds for the extraction, but their clock
plan leaves them 8.0 ps without repair. Why some ``scan_in`` ports differ by up to 23 ps was
not found.

On ``code_out`` the flow reads hold 23 to 31 ps worse than sign-off's output hold. The flow's
timer captures an output's hold at the reference register's late arrival less the credit
shared with the tile's clock, and sign-off's figure lies higher by about the reference's
early-to-late spread at FF (35.5 ps) less that credit. The difference is in the flow's favour
of safety, so no ``code_out`` port misses at sign-off, but the repair put 60 cells on 30
``code_out`` ports that sign-off's figures do not need, and the flow does not yet time output
hold as sign-off does. This stays open.

Tile views from sign-off's parasitics
-------------------------------------

The top was laid out against tile views that the layout tool wrote from its own extraction,
10.4% more net capacitance than the tile's sign-off SPEF (15,549 against 14,087 fF). Each
corner's view is now written from that SPEF, in a session of its own, after the tile's sign-off
run. ``flow/handoff/compare_views.py`` compared the views of the 1.0 tile (3,736 arcs on 934
pins, at 40 ps of slew and 4 fF of load):

.. list-table:: New views against the old ones (ps, least to most, mean)
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - ``code_out`` clock to output
     - -3.4 to +3.7 (-0.9)
     - -2.1 to +2.5 (-0.5)
     - -1.3 to +1.6 (-0.2)
   * - exchange outputs, clock to output
     - -7.4 to +2.4 (-2.3)
     - -5.1 to +2.1 (-1.5)
     - -3.6 to +1.9 (-1.0)
   * - input setup
     - -9.8 to +5.1
     - -6.1 to +2.9
     - -4.3 to +2.1
   * - input hold
     - -4.1 to +8.5
     - -2.7 to +5.3
     - -2.0 to +4.0
   * - clock insertion, late
     - -1.4 to -0.3
     - -0.8 to -0.2
     - 0.0 to +0.4

Timed on the 1.0 top with its sign-off SPEF, the new views moved the worst ``code_out`` hold
by -0.3 ps (SS) to -0.7 ps (FF), the tile exchange inputs' setup by +8.3 ps (SS) and their hold
by -1.1 ps, and neither the top's worst setup nor its worst hold.

SRAM clock
----------

The SRAMs hung on a buffer beside a leaf of the feeder's branch, driven from the branch's root
buffer, so they were clocked with the feeder's registers and every input needed about 35 ps
more than its launch gave against the typical view's 50 ps of hold. We tried four ways to clock
them earlier, each through the clock tree stage and the first three also through routing:

.. list-table:: SRAM clock, judged at the clock tree stage (SS, placement wires) and after routing
   :header-rows: 1

   * - SRAM clock pins on
     - result
   * - the net of the branch's root buffer
     - 100 fF more on that net: every feeder register 90 ps later at SS, slew 220 ps
   * - a buffer beside each SRAM, driven from the gate's output
     - 30 to 50 um of wire on the small gate: the feeder's registers 28 ps later at SS
       (routed), so the input registers too
   * - one buffer beside the gate
     - SRAM clock pins at 56 to 86 ps of slew at TT on sign-off's SPEF, over the 60 ps limit
   * - a root buffer beside the gate, and a buffer beside each SRAM
     - registers as in 1.0 (295 to 409 ps at SS), SRAMs at 365 to 373 ps against 400 to
       406 ps, 47 ps of slew at SS

The last is the flow now. The SRAMs' branch has two buffers and light nets, where the
registers' has the root buffer with 25 leaves and the leaf nets. The read address has the
setup to spare.

Sample inputs
-------------

The budget stays as specified: 0 ps at least from the mean arrival. In 1.0 the inputs got 564
cells from hold repair on placement wires at the clock tree stage and 361 more after routing,
47.8 ps of delay on average for a need of about 20 ps. There is no hold repair on placement
wires now. Every input is repaired once on extracted wires, to the 5 ps margin and 2 ps for the
router's extraction, which reads these paths up to 3.1 ps better than sign-off's SPEF.

We also considered clocking the 512 input registers earlier, within sign-off's bound for port
registers (50 ps from the mean, 12.3 ps used in 1.0). The input registers (``input_word``) also
launch the SRAMs' write data, whose worst hold at FF is 10.7 ps. Moving them earlier by the
25 to 30 ps that the inputs need would take the same amount from ``wdata_in`` and put the
cells there, on 512 pins, and it would spend most of the port-register bound. The inputs keep
their clock at the mean.

Scan
----

Repair runs with ``scan_en`` free, so the shift paths into SI get the cells they need. They
are counted apart, in their own row.

Taking cells back
-----------------

A scripted stage that removes hold cells which sign-off's parasitics show unneeded was not
written. The repair now pads only the ends that miss, and each sample input has one cell.
Without its cell the best input would keep 9.3 ps by subtraction, so a few cells might go, but
the figure was not timed again without them. The 60 cells on ``code_out`` are the clear case:
sign-off's list gives every ``code_out`` port 38.6 ps or more.

Power
-----

The top's own standard-cell power at full load rose from 13.47 to 13.85 mW over the whole run,
where this release was to bring it under 13.47 mW. Sequential and combinational power stayed
within 0.03 mW: the 1,900 hold cells that went are delay cells on the sample inputs and on
``code_out``, which switch at the data's rate through a slow, small stage. The clock tree rose
by 0.40 mW. The placement moved with the tile's new views, and the tree builder then made 263
buffers for ``dac_clk`` and 48 for ``apb_clk`` (1.0: 203 and 41, 8,566 um of ``dac_clk`` wire
against 9,304 um now), and the SRAM branches add 4 root and 8 leaf buffers where 1.0 had 8.
One attempt was made at this target in this release, and it stands as a project row in
``signoff/pending``. The next step is the tree's size: the builder's clustering on this
placement, and one buffer less in each SRAM branch once the tree is known.

Not checked
-----------

- "Without the hold cells" subtracts their delay on the present worst path; the paths were not
  timed again without them.
- ``make top-hold-cells`` times ``code_out`` hold as the flow does, 23 to 31 ps under
  sign-off's list, although it reads sign-off's reference registers.
- The SRAM figures rest on the typical-only view and are estimates.
- The trial layouts of the table above were not signed off; only the final layout was.
