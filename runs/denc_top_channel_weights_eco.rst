Per-channel weights ECO
=======================

Release 1.3 gives each channel its own WEIGHT register, as a functional ECO on the routed top of
release 1.2. The frozen design (RTL of bcdae81, scripts and settings of 1.2) is rebuilt by the
same make run, and the ECO's stages start from its final database ``6_1_eco``. The figures
below come from our working build of commit 61d1df8, whose 1.2 databases are those of the
release 1.2 build; the release run from a clean clone repeats them (run record "Release 1.3").

The edit
--------

The patched RTL is synthesized with the 1.2 script (14,806 cells against 15,065 for 1.2: the
whole netlist differs, not only the change). ``flow/denc_top_weights/patch.py`` then simulates
the patched netlist and the netlist of the 1.2 database side by side on 262,144 shared random
lanes, takes nets of equal vectors as equal, and writes the edit:

.. list-table::
   :header-rows: 1

   * - part of the edit
     - count
   * - points whose function changed: 48 new flops and 3 new clock gates (their inputs),
       ``apb_prdata[15:0]``, ``apb_pslverr``
     - 71
   * - channel pins moved from the 1.2 weight nets to WEIGHT(1..3), at their polarity
       (the channels' own gates stay)
     - 142
   * - start pins given a new net in all
     - 149
   * - cells of the edit: 48 scan flops, 3 clock gates, 201 logic cells and inverters
     - 252
   * - start cells swept: the 1.2 read and error cones and repeaters of the shared weight nets
     - 60

Every other changed point of the first draft (the enables of the 1.2 gates, the channels' D
inputs) proved equal in function and was left alone. The new flops go into the APB chain
(chain 40) next to the nearest APB scan flop, 16 to a run, and their gates hang on the nearest
leaf of the ``apb_clk`` tree.

Placement from budgets
----------------------

Each WEIGHT(c) group is placed at the share 730 / (730 + 5,440) = 0.12 of the way from its
channel's loads to the drivers of its write data, which spends the crossing's 800 ps bound and
the 10 ns APB side in the same proportion (design plan, Release 1.3: per-channel glitch
weights)::

    ECO: WEIGHT(1) loads at (336.3, 90.1), write data at (227.0, 88.6), placed at (323.3, 89.9) um
    ECO: WEIGHT(2) loads at (448.5, 89.9), write data at (227.0, 88.6), placed at (422.3, 89.8) um
    ECO: WEIGHT(3) loads at (448.0, 89.8), write data at (227.0, 88.6), placed at (421.9, 89.6) um

Each new clock gate joins the nearest leaf net of the ``apb_clk`` tree: WEIGHT(1) 10 um from
its leaf buffer, WEIGHT(2) and WEIGHT(3) 77 um. The new gates drive their 16 flops without the
buffer that the tree gives every other gate, so WEIGHT(1) is clocked 16.3 ps after the mean of
the APB port registers, and the port skew that sign-off reports rose from 7.7 to 16.3 ps
(limit 500 ps at ``apb_clk``). The read mux cells go to the mean of the
cells they join. Fill is taken out around each new cell, the start cells are locked, and the
legalizer moved 23 new cells by up to 13.2 um. The figure "Where the ECO's cells went"
(``doc/images/denc_top_eco.png``) shows them in red, and the cells added by repair in blue.

Cell bars
---------

Counted by the edit stage before routing and repair, and written into the ECO's goals:

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - how it is counted
     - sign-off
   * - cells_added
     - 703
     - 252 edit cells, 389 repeaters (one for every 50 um of the half perimeter of each of the
       743 touched nets), 62 repair cells (one per new register or gate and per output net
       driven anew)
     - 438 (252 edit, 186 repair)
   * - cells_removed
     - 60
     - the swept cells of the 1.2 database, listed by the edit
     - 60
   * - cells_resized
     - 0
     - start cells are held in every repair
     - 0
   * - cells_moved
     - 0
     - start cells are locked in every legalization
     - 0
   * - nets_rerouted
     - not bound
     -
     - 1,432

Routing and repair
------------------

The edit stage takes up the wires of the 743 nets whose pins changed and routes them
incrementally in 8 s, and leaves 22 spacing markers on V4 and M5 that the repair stage's own
routing clears (none at the end of either later stage). The repair stage works at SS and FF on extracted wires with
every start cell held (not resized, not moved) and every untouched start net kept from
buffering. On the new wires before repair setup read -1,158.7 ps with 109 pins at or over
their limits, all on new cells, on the unbuffered new nets and on write data nets with new
loads. Two rounds brought setup to +38.9 ps in the flow's reading with 180 buffers, and resized
141 new cells. The hold stage at FF added 6 buffers against slew, no hold cell, and the fill::

    [INFO RCX-0910] Routed: setup slack -1158.714, total -18199.473, hold slack 9.073, pins at or over limits 109.
    [INFO RCX-0911] Round 1 kept: setup slack -93.222, total -110.014, hold slack 9.073, pins at or over limits 2.
    [INFO RCX-0911] Round 2 kept: setup slack 38.942, total 0.000, hold slack 9.073, pins at or over limits 2.

Failures met on the way
-----------------------

- Legalization after repair moved 30 start cells by up to 0.5 um (``frozen`` placement failed,
  cells_moved 30), because the layout tool's dont-touch does not stop the legalizer. Start cells
  are now locked in the repair stages too.
- Combinational loops (14): an inverter built from a cone's own output fed that cone. A new net
  now serves others only once its cone is built.
- ``equiv`` and ``rtl`` failed on the 48 new registers. With the commit handshake random, the
  writes of WEIGHT(2) and WEIGHT(3) were active in no lane of the simulation, so their gate
  enables were matched to an unrelated gate's. A second fault biased the reset flop's QN where
  its state was meant. The simulation now runs 64 times through every address with reset and
  handshake leaning to a taken write.
- ``structure``: the edit drove ``scan_out[40:32]`` low, as the RTL ties them. The scan outputs
  are now left to the chains.
- ``parasitics``, ``power`` and ``ir`` failed on 84 nets of the new flops: their names were
  escaped unlike the database's own, so the SPEF did not fit. Names are now escaped as the
  database's reader does.
- The first layout that passed sign-off hung WEIGHT(1)'s gate on a branch net above the leaves,
  5 um from its buffer, so its flops were clocked 19.0 ps ahead of the mean of the APB port
  registers. No limit failed, but a gate belongs on a leaf: the edit now takes leaf nets only.

Before and after
----------------

Sign-off of the top on each layout (1.2: the release 1.2 build, ``signoff/denc_top.toml``; 1.3:
``signoff/denc_top_channel_weights.toml``):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3 ECO
   * - setup at SS, worst (``smp_valid[3]`` into channel 3's input registers)
     - +70.1 ps
     - +69.8 ps
   * - read path ``apb_paddr`` to ``apb_prdata`` at SS (970 ps between the APB budgets)
     - +242.6 ps
     - +70.1 ps
   * - crossing into ``chan[3].restart_q`` at SS (800 ps bound)
     - +198.1 ps
     - +88.9 ps (from WEIGHT(3))
   * - crossing into ``chan[2].restart_q`` at SS
     - +192.5 ps
     - +121.9 ps (from WEIGHT(2))
   * - hold at FF, func and shift
     - +6.4 ps
     - +6.5 ps
   * - IR drop, VDD and VSS
     - 1.63%, 1.20%
     - 1.54%, 1.14%
   * - placed cells
     - 24,222
     - 24,600
   * - clock skew, port skew at ``apb_clk``
     - 23.8, 7.7 ps
     - 25.7, 16.3 ps
   * - wire length
     - 473,759 um
     - 490,859 um

The worst setup path keeps its cells and loses 0.4 ps. The input budget counts from a reference
register that sign-off picks at the mean clock arrival: ``chan[2].u_channel.u_feeder.input_word[85]``
now, clocked 0.5 ps later than 1.2's ``chan[3].u_channel.u_feeder.window_odd[20]``, so the sample
arrives 0.5 ps later while the capture clock moves by 0.1 ps. The read path lost 172 ps to the three new mux entries and to cells
placed between the register file and the west APB pins. The crossing into channel 3's restart
register now starts at WEIGHT(3), placed 26 um from channel 3's loads, and keeps 88.9 ps of its
800 ps bound.

What was not checked
--------------------

- The ECO was not tried against a spare-cell or metal-only scheme; base layers change.
- The edit's matching by simulation is not a proof in itself. ``equiv`` and ``rtl`` prove the
  result.
- Power and the project's checks on this layout are in the run record "Release 1.3".
