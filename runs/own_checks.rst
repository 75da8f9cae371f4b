Project checks beside sign-off
==============================

The sign-off command judges most of the design, but some targets of the specification are the
project's to measure: reset behaviour with unknown inputs, clock gating, the share of SLVT
cells, the top's floorplan, the latency bound on a bench run, scan shift, the IR drop budget
shared by the two levels and the power ratios of the partial and idle cases. Each has a make
target ``check-*`` in ``checks/checks.mk``, prints its figure and PASS or FAIL, and stops make
on a failure, a missing input or a file it cannot read. ``make checks`` runs them all.

Inputs are make variables. By default a check reads the latest layout stage of each level
(its DEF, or a netlist written from its database into ``build/checks/netlists``), else the
synthesized netlist. No check has a layout product as a prerequisite, so none can start a
stage of the flow.

Simulations use the simulator in four states. Netlist runs take the kit's RVT models of the
logic cells, the project's own models of the flops, latches and clock gates in
``checks/cells.v``, and copies of both renamed for LVT and SLVT, which
``checks/cell_models.py`` writes to the build folder. The flops of ``checks/cells.v`` update
through non-blocking assignments. The kit's table models update at once, and without delays a
flop behind a deeper clock tree could then capture its neighbour's new value.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - what it judges
     - limit
   * - ``check-reset4``
     - top with both resets held 5 APB cycles from an unknown start and ``apb_rst_n``
       released one APB cycle before ``dac_rst_n``, after which ``apb_pready`` is sampled in
       every APB cycle, all three APB outputs in the access phases of ten reads, and every
       ``code_out`` bit for 300 dac cycles
     - no unknown bit, every code word mid-scale
   * - ``check-gated``
     - flops whose clock comes from a clock gate's GCLK through buffers and inverters, per level
     - at least 90%
   * - ``check-vt``
     - SLVT share of standard cells (no fill, tap or decap), per level
     - at most 35%
   * - ``check-floorplan-top``
     - utilization of the top's core (cells and macros, no taps), channels between tiles, tile
       order by the ``code_out`` word each drives, tile orientation, SRAM pair orientation
     - 51.5% to 58%, at most 10 um, R0, west MY and east R0
   * - ``check-latency``
     - ``bench_latency_cycles`` of a sign-off bench run of the top
     - at most 22 cycles
   * - ``check-scan``
     - shift through every chain traced in the netlist, 2L + 2 cycles of random bits, each
       chain's output against its input delayed by L and inverted by its own parity
     - every bit
   * - ``check-ir-sum``
     - sum of ``ir_drop_pct`` of the whole sign-off runs of the tile and the top
     - at most 3%
   * - ``check-power-ratios``
     - standard-cell power of the bench's partial and idle runs against the full run, on the
       routed netlists with their SPEF
     - partial at most 60%, idle at most 15%

The top's utilization has the tile check's tolerance: half a point under the floorplan's
setting and six points over it for port buffers and repair.

Results on the current design
-----------------------------

Both levels were routed and filled (``5_3_fill``). The top's netlist is that of ``5_2_detail_route``,
since filling adds no logic.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - figure
     - result
   * - ``check-reset4``
     - RTL, inputs X and random (seeds 1, 2)
     - 0 unknown bits in 306 dac cycles and 42 APB samples a run, every word mid-scale
     - PASS
   * - ``check-reset4``
     - top ``5_2_detail_route`` and tile ``5_3_fill`` netlists
     - as above
     - PASS
   * - ``check-gated``
     - tile ``5_3_fill``
     - 3,282 of 3,293 flops, 99.7%
     - PASS
   * - ``check-gated``
     - top ``5_2_detail_route``
     - 4,818 of 4,877 flops, 98.8%
     - PASS
   * - ``check-vt``
     - tile ``5_3_fill.def``
     - 2,592 of 19,465 cells, 13.3%
     - PASS
   * - ``check-vt``
     - top ``5_3_fill.def``
     - 4,393 of 42,729 cells, 10.3%
     - PASS
   * - ``check-floorplan-top``
     - top ``5_3_fill.def``
     - 55.1%, channels 9.996 um, tiles 0 to 7 west to east, all R0, four pairs MY and R0
     - PASS
   * - ``check-latency``
     - bench run of the top
     - 16 cycles
     - PASS
   * - ``check-scan``
     - tile ``5_3_fill``
     - chains of 823, 823, 823 and 824 flops, none inverted, 3,310 bits
     - PASS
   * - ``check-scan``
     - top ``5_2_detail_route`` with the tile ``5_3_fill``
     - 41 chains, 31,217 flops, none inverted: 32 through the tiles (823 or 824), eight of
       581 to 584 and one of 214
     - PASS
   * - ``check-ir-sum``
     - tile's whole run, no run of the top
     - tile 1.2%, top missing
     - FAIL
   * - ``check-power-ratios``
     - top ``5_2_detail_route`` and tile ``5_3_fill`` netlists with SPEF of both
     - 98.70, 47.05 and 6.49 mW, partial 47.7%, idle 6.6%
     - PASS
   * - ``check-power-ratios``
     - trial, tile 0 from ``5_3_fill.def`` with estimated parasitics
     - 10.04, 8.83 and 0.43 mW, partial 88.0%, idle 4.3%
     - FAIL
   * - ``check-power-ratios``
     - trial, tile 7 as above
     - 10.02, 0.39 and 0.43 mW, partial 3.9%, idle 4.3%
     - PASS

The ungated flops are the reset and mute synchronizers, the reset registers and the code hold
register, all clocked straight from ``dac_clk`` or ``apb_clk``. The tile's IR drop of 1.2% is
also over the 1.0% that the tile's own limits give it, which its sign-off run reports.

The two trials came first, before the top was routed. They ran the bench on the RTL top with
the routed tile netlist in all eight places and read the activity of one tile. Tile 0 belongs
to channel 0, which runs in the partial case, and tile 7 to channel 3, which is muted there, so
neither ratio stands for the design. Half the tiles at 88% and half at 3.9% give about 46%,
close to the 47.7% of the routed run. The tile's 10.0 mW in the workload agrees with the 10.0 mW
of its own sign-off run.

Failing inputs
--------------

Each check was run once on a broken copy in ``build/checks/bad`` or ``build/checks/scan_small``.

.. list-table::
   :header-rows: 1

   * - target
     - broken input
     - output
     - exit
   * - ``check-reset4``
     - RTL copy whose ``cfg_valid`` holds its value in reset
     - ``read 008 gives pready 1 pslverr 0 prdata 0000000X``, ``RESET4 FAIL`` in all three runs
     - 2
   * - ``check-gated``
     - tile netlist with the datapath gate's flops clocked from ``dac_clk``
     - ``gated flops 37.2% (at least 90%)``
     - 2
   * - ``check-vt``
     - tile DEF with every RVT cell renamed SLVT
     - ``SLVT cells 77.3% (at most 35%)``
     - 2
   * - ``check-floorplan-top``
     - top DEF with tiles 3 and 4 swapped, tile 7 moved 2 um east, one west SRAM at R0
     - ``tiles west to east in code order [0, 1, 2, 4, 3, 5, 6, 7]``, ``widest channel 11.996 um``,
       ``SRAM pairs MY west, R0 east (chan[1]...u_sram_west.u_macro N)``
     - 2
   * - ``check-floorplan-top``
     - a DEF that does not exist
     - ``cannot read build/checks/bad/none.def``
     - 2
   * - ``check-latency``
     - report with ``bench_latency_cycles`` 23, and a report cut short
     - ``bench_latency_cycles 23 (at most 22)``, ``not JSON (Expecting value)``
     - 2
   * - ``check-scan``
     - small netlist of six scan flops in two chains, one flop's SE tied low
     - ``6 wrong, first at cycle 2 (1 for 0)``
     - 2
   * - ``check-scan``
     - the same netlist with one SI moved to another chain's flop
     - ``chain from scan_in[1] forks to flop c0_f2, flop c1_f2 after 2 flops``
     - 2
   * - ``check-scan``
     - the tile before stitching (``3_1_global_place``)
     - ``chain from scan_in[3] reaches nothing after 0 flops``
     - 2
   * - ``check-ir-sum``
     - reports of 1.2% and 2.0%
     - ``sum of ir_drop_pct 3.2 (at most 3)``
     - 2
   * - ``check-power-ratios``
     - the full run's report given as the idle one, then a log with no power report
     - ``idle / workload 100.0% (at most 15%) FAIL``, ``no activity annotation report``
     - 1, 2

The exit is make's, which is 2 for any failed recipe, but for the power row, where the script
ran alone. The scripts exit 1 on a figure over its limit and 2 on an input they cannot use.
The small scan netlist (three chain flops through an inverter and buffers, behind a
clock gate and a buffered clock, and a second chain ending on an ``assign``) passed before it
was broken, and so did a two-level copy of it, which exercises chains through a submodule as
the top's run through the tiles.

Running on the final layouts
----------------------------

- ``check-scan`` on the top: ``make check-scan SCAN_MODULE=denc_top SCAN_CLOCKS='dac_clk
  apb_clk' SCAN_NETLIST='TOP.v TILE.v'``. The tile's chains are traced inside each instance.
- ``check-reset4`` on netlists: ``RESET4_DESIGN='TOP.v TILE.v'``. The SRAM model and the cell
  models are added, and the cells run without their timing.
- ``check-power-ratios`` needs the routed netlists of both levels, which it writes from their
  final databases, the SPEF of each level in ``POWER_TOP_SPEF`` and ``POWER_TILE_SPEF``, the
  kit's TT Liberty with the SRAM's, and ``sdc/denc_top.sdc``. The design is linked with its
  hierarchy (``link_design -hier``), because a flat link leaves no tile instance for
  ``read_spef -path``. A run takes about 2 minutes of simulation, writing a VCD of 0.5 GB that
  is deleted once read, and 8 minutes of power analysis. The run below was made with
  ``make check-power-ratios POWER_DESIGN_FILES='TOP.v TILE.v' POWER_TOP_SPEF=TOP.spef
  POWER_TILE_SPEF=TILE.spef``. The default SPEF paths stand until the flow writes its own.

The routed run took copies of both databases, since the flow was rewriting them, and a
SPEF of each extracted from its copy with the kit's extraction rules. The bench passed all three
runs on the gate netlists of both levels, every one of the 709,065 pins got its activity from
the VCD, and of the drivers 3,575 had no parasitics and 3,474 only part of them, which was
not looked into further. The SRAMs took 34.3, 16.4 and 3.2 mW. A change to the power
script while the partial run was reading it stopped that run after its power report, which is
whole, so the idle run was made alone and the ratios taken from the three reports.

Not checked
-----------

- The channels between tiles are judged by width only. Whether a channel must hold no cells
  is not written in the specification.
- ``check-scan`` does not check that top chain 4t+j is tile t's chain j, nor that no chain ends
  on a synchronizer's first stage.
- ``check-latency`` holds the same bound as the goal of the top's sign-off configuration. It
  reads a bench run, where the goal is judged only in a whole run.
- Power is averaged over each whole run, resets and the start of the case included.
