Per-channel weights ECO
=======================

Release 1.3 gives each channel its own WEIGHT register, as a functional ECO on the routed top of
release 1.2. The frozen design (RTL of bcdae81, scripts and settings of 1.2) is rebuilt by the
same make run, and the ECO's stages start from its final database ``6_1_eco``. The figures
below come from the build of commit bc06565 in our working tree, whose 1.2 databases are those of
the release 1.2 build; the release run repeats them (run record "Release 1.3").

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

The clock gates of WEIGHT(2) and WEIGHT(3) sit 77 um from their leaf buffer, which raises the
port skew that sign-off reports from 7.7 to 19.0 ps. The read mux cells go to the mean of the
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
     - 416 (252 edit, 164 repair)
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
     - 1,295

Routing and repair
------------------

The edit stage takes up the wires of the 743 nets whose pins changed and routes them
incrementally (18 s, no marker). The repair stage works at SS and FF on extracted wires with
every start cell held (not resized, not moved) and every untouched start net kept from
buffering. Its first round found 43 slew and 1 capacitance misses and 17 setup ends, all on new
cells or on write data nets with new loads, and inserted 159 buffers and resized 37 new cells.
The hold stage at FF added 5 buffers against slew, no hold cell, and the fill.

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
     - +69.7 ps
   * - read path ``apb_paddr`` to ``apb_prdata`` at SS (970 ps between the APB budgets)
     - +242.6 ps
     - +71.1 ps
   * - crossing into ``chan[3].restart_q`` at SS (800 ps bound)
     - +198.1 ps
     - +160.3 ps (from WEIGHT(3))
   * - crossing into ``chan[2].restart_q`` at SS
     - +192.5 ps
     - +132.3 ps (from WEIGHT(2))
   * - hold at FF, func and shift
     - +6.4 ps
     - +6.6 ps
   * - IR drop, VDD and VSS
     - 1.63%, 1.20%
     - 1.54%, 1.14%
   * - placed cells, logic cells
     - 24,222, 15,039
     - 24,578, 14,780
   * - clock skew, port skew
     - 23.8, 7.7 ps
     - 29.1, 19.0 ps
   * - wire length
     - 473,759 um
     - 490,848 um

The worst setup path keeps its cells. Its 0.4 ps loss comes from the input budget's reference
register, which sign-off picks at the mean clock arrival: ``chan[2]...fill[6]`` now, 0.6 ps later
than ``chan[3]...window_odd[20]`` on 1.2, with the data arriving 0.5 ps later. The read path
lost 171 ps to the three new mux entries and to cells placed between the register file and the
west APB pins.

What was not checked
--------------------

- The ECO was not tried against a spare-cell or metal-only scheme; base layers change.
- The edit's matching by simulation is not a proof in itself. ``equiv`` and ``rtl`` prove the
  result.
- Power and the project's checks on this layout are in the run record "Release 1.3".
