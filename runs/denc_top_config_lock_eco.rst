Configuration lock ECO
======================

Release 1.5 adds LOCK at 0x00C as a metal-only ECO on the routed top of release 1.4, with the
spare cells of cluster ``spare_c18`` (design plan, Configuration lock in release 1.5). The
figures below come from our working build, whose 1.4 databases are those of the release 1.4
build, at commits e110f41 to the commit of this record; the release run from a
clean clone repeats them (run record "Release 1.5").

Before the route
----------------

The mapping table takes 14 cells of the cluster, and the cluster's clock gate ``spare_c18_00``
clocks the LOCK flop with its enable left on its tie-high net:

.. list-table:: Spare cells taken
   :header-rows: 1

   * - cells
     - masters
   * - ``spare_c18_02``
     - SDFHx1, the LOCK register, on chain 40 as before
   * - ``spare_c18_03``, ``_04``, ``_05``, ``_06``, ``_07``, ``_08``, ``_09``
     - NAND2, NAND2, NOR2, NOR2, AND2, AND2, OR2
   * - ``spare_c18_12``, ``_13``, ``_14``, ``_15``
     - AO21, OA21, AOI21, AO221
   * - ``spare_c18_17``, ``_18``
     - INV, BUF

Left free in the cluster: the second flop ``spare_c18_01`` (D tied low), ``spare_c18_10`` (XOR2),
``spare_c18_11`` (XNOR2) and ``spare_c18_16`` (INV). The other 19 clusters are untouched.

The query of each 1.4 net that the table joins, as ``make cl-mapping`` resolved it on the 1.4
database (``build/denc_top_config_lock/mapping.txt``)::

    @address_c    _06500_     4.2 um  nearest to the cluster; 1 nets match  (apb_paddr[11:8] == 0 and apb_paddr[3:0] == 0xC)
    @address_mid  _06551_     6.2 um  nearest to the cluster; 1 nets match  (apb_paddr[7:4] != 0)
    @apb_reset    net7959     1.0 um  nearest to the cluster; 4 nets match, 7 inverted
    @no_error     _06756_     8.2 um  root of its repeater tree; 2 nets match, 1 inverted
    @not_pwrite   _06575_     8.4 um  nearest to the cluster; 2 nets match, 4 inverted
    @psel         net9330     9.2 um  nearest to the cluster; 4 nets match, 1 inverted
    @pwdata0      net10435    2.2 um  nearest to the cluster; 4 nets match, 2 inverted
    @read_data0   net582      8.2 um  root of its repeater tree; 3 nets match, 1 inverted
    @write        net8047     1.4 um  nearest to the cluster; 3 nets match

Two load pins move: ``_16503_/A`` (the inverter whose output is PSLVERR's error term and the
write strobe's) from ``_06756_`` to the OA21's output, and ``rebuffer6764/A`` (the first
repeater of ``apb_prdata[0]``, 65 um west) from ``net582`` to the spare buffer. The ECO touches
27 nets: 13 new nets of the spare outputs, 10 nets of 1.4 (the nine above and the LOCK flop's
QN net, which is also its scan-out), and the cluster's 4 tie-low nets, whose pins it frees. The
bound on ``nets_rerouted``, written into the ECO's configuration before the first route, is
those 27 plus the 1.3 ECO's rip-up of 0.93 nets a touched net (1,432 for 743): 27 x 1.93 = 52.0,
taken as 53.

The mapping's own check simulates the edited 1.4 netlist against the patched RTL's netlist on
65,536 lanes::

    ECO: 14 spare cells, 27 nets touched, 2 load pins moved
    ECO: 12556 points compared with the patched netlist, 0 differ
    PASS

On the deliberate fault ``tests/cases/config_lock_no_reset.txt`` (LOCK held through an
inverter, without the reset term) it fails, as ``make cl-reset4-fault`` shows.

Failing points and paths on the way
-----------------------------------

.. list-table::
   :header-rows: 1

   * - try
     - what failed
     - cause
     - change
   * - first table, 16,384 lanes
     - the mapping's check: ``apb_prdata[0]`` differs in one lane, 0x00C with LOCK at 0
     - a spare OR2 made ``mapped`` take 0x00C, and the 1.4 read logic of bit 0 is not 0 there
       once the read select opens
     - mask bit 0 at 0x00C; 65,536 lanes with three quarters of them on the first 256
       addresses, about 200 lanes at 0x00C
   * - first table, routed
     - the flow's SS report: ``apb_paddr[4]`` to ``apb_prdata[0]`` at +35.7 ps, against
       +202.6 ps on the 1.4 database in the same report
     - the spare AO221x1 drove the 65 um wire to ``rebuffer6764`` (131.8 ps at 194 ps of slew),
       and the OR2 on ``mapped`` cost every read and error path 48 ps
     - second table: ``mapped`` and the read select stay as in 1.4, so 0x00C stays unmapped for
       the 1.4 logic and bit 0 is 0 there; the error term alone gets a gate in series; bit 0
       goes through the AO221 and the spare BUF drives the wire. +116.9 ps in the flow
   * - second table, first route
     - sign-off ``goals``: ``fail nets_rerouted: 90 (at most 53)``
     - the router moved 69 untouched nets out of the way, ``clknet_4_0_0_apb_clk`` among them
       (``tools/logs/denc_top_config_lock.rst``)
     - every net with wire within 10 um of the touched nets' pins (6,564) stands as special
       wire of its own shapes during the route, and gets its own wire back afterwards
   * - second table, second route
     - nothing
     -
     - sign-off ``SIGNOFF PASS``, 30 passed, ``nets_rerouted`` 27; flow +110.8 ps

The route of the second try closes in four iterations (19 markers at the first), and
``detailed_route -check_only`` on the whole layout with the held wires back finds none. A
comparison of the DEFs finds exactly the 14 touched nets of 1.4 that had wires and the 13 new
nets changed.

Frozen figures
--------------

Sign-off's ``frozen`` passes 11 of 11 items against the 1.4 top's final DEF (ports, pins, pin
order, outline, placement, base layers, clock tree, and layers M8, M9, V7 and V8 wire by
wire), and ``goals`` 8 of 8::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 27 (at most 53)

The 27 rerouted nets are the 27 touched nets of the mapping, no others.

Before and after
----------------

Sign-off of the 1.4 top (``build/signoff/denc_top``) and of the ECO
(``build/signoff/denc_top_config_lock``) in the same build; flat timing, hold-cell, SRAM, power
and project checks as ``make signoff`` runs them.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 top
     - 1.5 ECO
   * - setup at SS, func; worst path
     - +176.7 ps, ``chan[1]`` mode into tile 2
     - +153.7 ps, ``apb_paddr[4]`` to ``apb_prdata[0]``
   * - APB read path at SS
     - +247.7 ps
     - +153.7 ps (bit 0); the other read bits as in 1.4
   * - setup at SS, shift
     - +188.7 ps
     - +153.7 ps
   * - hold at FF, func and shift
     - +8.6 ps
     - +8.7 ps
   * - flat timing, func: setup SS, hold FF
     - +26.8, +6.3 ps
     - +26.8, +6.3 ps
   * - flat timing, shift: setup SS, hold FF
     - +188.0, +6.3 ps
     - +104.0, +6.3 ps
   * - port skew at SS, sign-off's figure
     - 11.1 ps
     - 10.8 ps
   * - sign-off power on its workload
     - 108.142 mW
     - 108.143 mW
   * - top's own cells, full-load window, like for like
     - 16.83 mW
     - 16.83 mW (16.829)
   * - eight tiles, same window
     - 98.84 mW
     - 98.84 mW
   * - partial and idle against full load
     - 52.5%, 2.3%
     - 52.5%, 2.3%
   * - IR drop, top VDD; tile
     - 1.56%; 0.63%
     - 1.56%; 0.63%
   * - hold cells of the top
     - 989, 34 sized
     - 989, 34 sized
   * - SRAM read address setup at SS, write data hold at FF (estimates)
     - +221.8, +10.2 ps
     - +221.6, +10.2 ps
   * - wire length, vias
     - 474,035 um, 261,702
     - 474,025 um, 261,777
   * - gated flops, SLVT share
     - 98.8%, 1.3%
     - 98.8%, 1.3%
   * - scan shift, four-state reset
     - 41 of 41 chains; pass on the RTL
     - 41 of 41 chains, LOCK on chain 40; pass on the ECO netlist with LOCK read as 0
   * - abstract
     -
     - equal to the 1.4 top's, line for line (``make cl-check-lef``)

The worst setup path now ends at ``apb_prdata[0]``: the spare AO221 and buffer add about 90 ps
to it at SS (``6_2_lock_SS.rpt`` against the 1.4 database in the same report), against an
output budget of 4.5 ns a side. Power moves by under 0.01 mW: the lock's cells switch only on
APB transfers.

.. image:: ../doc/images/denc_top_lock.png

The lock's cells (blue) in spare cluster 18 among the register file's cells, with the two cells
whose input pins moved (orange) and the other clusters (red).

Flat timing in shift
--------------------

The worst setup of flat timing in shift falls from +188.0 to +104.0 ps with the ECO. We rebuilt
release 1.5 from a clean clone of a015d56 (every input equal to 2175ffe), which signed off the
tile, the 1.4 top and the ECO again, and read both flat reports in shift at SS
(``build/denc_top/flat/shift_SS.rpt`` and ``build/denc_top_config_lock/flat/shift_SS.rpt``):

.. list-table::
   :header-rows: 1

   * - path
     - 1.4 top
     - ECO
   * - ``u_register_file.coef[6].value[9]`` to ``chan[2].u_channel.restart_q``, under the
       800 ps ``set_max_delay`` of the crossing
     - +188.0 ps
     - +188.0 ps
   * - ``apb_paddr[4]`` to ``apb_prdata[0]``, the APB read of bit 0
     - +198.0 ps
     - +104.0 ps

In 1.4 the worst path in shift is the crossing into ``restart_q``, since the ``dac_clk`` paths
have 10 ns there. The ECO routes bit 0 of the read data through the spare AO221
(``spare_c18_15``, 52.8 ps) and the spare buffer behind it (``spare_c18_18``, 73.9 ps), which
takes the APB read from +198.0 to +104.0 ps, below the crossing. The same path is the ECO top's
worst in sign-off's shift timing, at +153.7 ps. Flat timing counts the APB budgets from
sign-off's reference register, ``u_register_file.coef[11].value[9]``, with the late derate on
its launch clock (364.1 ps) and the early derate on its capture clock (314.6 ps) and no credit
for their common path. Those 49.5 ps are the gap to sign-off's +153.7 ps, where the budgets
count from the mean clock arrival.

Not checked
-----------

- The mapping's check is a simulation. Sign-off's ``equiv`` proves the ECO netlist equal to the
  patched RTL's (6 of 6 items, nothing undecided) and ``rtl`` to the patched RTL.
- The flow's own SS report reads the bit-0 read path 43 ps worse than sign-off (+110.8 against
  +153.7 ps); the two extractions were not compared further.
- No test pattern set was generated for the ECO netlist; scan shift alone is simulated.
- The tile is not rerun: its databases, views and sign-off are those of the same build.
- Sign-off's mutant draw at the default seed reaches no line of the lock (30 of 30 and 19 of
  20, the survivor ``fetch_live`` as in 1.4). The lock's logic is held to the hand mutants of
  ``make cl-mutants`` (17 of 17 caught) and to the draws of other seeds (verification notes).
