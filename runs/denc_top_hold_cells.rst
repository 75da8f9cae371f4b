Hold cells of the top
=====================

The top has 15,065 standard cells as synthesized and 26,472 as placed in the final layout.
We counted where the difference comes from and which paths the hold cells serve, with
``make top-hold-cells`` (about 10 s for SS and FF). It reads the final database
``build/denc_top/6_1_eco.odb`` with the SPEF of the top's sign-off run
(``build/signoff/denc_top/parasitics/SS.spef`` and ``FF.spef``), in func, one corner a session,
and writes ``build/denc_top/hold_cells/func_SS.rpt`` and ``func_FF.rpt`` (not committed). The
hold slacks of this session at the 512 input registers equal those of sign-off's own list
(``timing/func/FF/sta.tsv`` of its run) within 0.1 ps.

Cells by origin
---------------

Repair names the cells it adds by purpose, so the placed netlist splits by name.

.. list-table::
   :header-rows: 1

   * - origin
     - cells
   * - synthesis
     - 14,856
   * - buffers and inverters of setup repair and the ``scan_en`` tree
     - 3,886
   * - hold cells
     - 2,518
   * - port buffers (outputs, inputs, ECO)
     - 3,085
   * - tie cells, split per pin at the floorplan
     - 1,036
   * - slew and remap repair
     - 830
   * - clock tree, with the eight SRAM clock buffers
     - 252
   * - scan input buffers
     - 9
   * - placed in all
     - 26,472

The 2,518 hold cells are 2,506 delay cells (HB1xp67 to HB4xp67) and 12 BUFx2. Repair also sized
1,285 existing buffers into delay cells, 1,283 of them port buffers, which adds no cell. The
record "Top layout to GDS" counted 1,810 hold cells on the layout of a47d932. The present
layout was rebuilt from its floorplan at 800b50f for the south margin, and its logs add up to
the count found here: 1,147 hold buffers at the clock tree, 10 at global route and 1,361 in the
repair after detailed routing.

Paths served
------------

Each hold cell is classed by the fan-in and fan-out of its timing graph, in the order of the
table. No hold cell serves an APB port or a functional path between two of the top's own
registers.

.. list-table:: Hold cells by path and by the stage that inserted them
   :header-rows: 1

   * - paths
     - clock tree
     - global route
     - after detailed route
     - hold cells
     - buffers sized into delay cells
   * - ``smp_data``, ``smp_valid`` to the input registers
     - 564
     - 7
     - 361
     - 932
     - 378
   * - APB ports
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``scan_in`` ports
     - 0
     - 1
     - 7
     - 8
     - 9
   * - tiles to ``code_out`` ports
     - 0
     - 0
     - 921
     - 921
     - 898
   * - registers to SRAM pins
     - 559
     - 0
     - 8
     - 567
     - 0
   * - scan shift, into SI pins only
     - 24
     - 2
     - 64
     - 90
     - 0
   * - registers to registers, functional
     - 0
     - 0
     - 0
     - 0
     - 0
   * - total
     - 1,147
     - 10
     - 1,361
     - 2,518
     - 1,285

The stage of each cell is read from its name in ``4_1_cts.def`` and ``5_1_global_route.def``.
Of the 567 cells at the SRAMs, 500 serve ``wdata_in`` alone.

Cause at the sample inputs
--------------------------

The ``smp_*`` ports have an input delay of 500 ps at most and 0 at least, counted from the mean
clock arrival. The SDC sets no clock latency. Its ``at_mean_arrival`` gives ``set_input_delay`` a
reference pin at the register nearest the mean, so the budget counts from that pin's
propagated arrival. In a hold check the timer launches the input at the reference pin's early
arrival and captures it at the input register's late arrival, with no CRPR credit for the
tree they share. At FF:

.. list-table:: ``dac_clk`` arrival at FF (ps, least / mean / most)
   :header-rows: 1

   * - pins
     - early
     - midway
     - late
   * - reference, ``chan[3]`` ``window_odd[43]``
     - 208.3
     - 224.4
     - 240.5
   * - 512 input registers
     - 202.6 / 207.1 / 219.7
     - 218.0 / 223.0 / 236.5
     - 233.4 / 239.0 / 253.3
   * - all 4,669 registers, midway
     -
     - 224.4
     -

The input registers sit on the mean (1.4 ps under it on average), so their skew is not the
cause. The early-to-late spread of the derated tree is. The hold check asks the data path to
cover the input register's late arrival less the reference's early one (30.7 ps on average), the
hold uncertainty of 10 ps and the flop's hold of about 6 ps, and repair adds 5 ps of margin.
The port buffer and the AND gate that zeroes an invalid word give about 27 ps. The worst input
at FF::

                21.9    1.4  208.3 ^ chan[3].u_channel.u_feeder.window_odd[43]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                        0.0  208.3 v input external delay
     1    0.6    6.2    0.4  208.7 v smp_data[432] (in)
     1    0.6    5.0   12.0  220.7 v input435/Y (BUFx2_ASAP7_75t_R)
     1    2.1    9.4   14.8  235.5 v _25605_/Y (AND2x2_ASAP7_75t_R)
     1    0.6   11.5   32.0  267.5 v hold12571/Y (HB3xp67_ASAP7_75t_R)
                11.5    0.0  267.6 v chan[3].u_channel.u_feeder.input_word[48]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
    ...
                25.4    3.5  237.3 ^ chan[3].u_channel.u_feeder.input_word[48]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                       10.0  247.3   clock uncertainty
                        0.0  247.3   clock reconvergence pessimism
                        6.3  253.6   library hold time
                              14.0   slack (MET)

Every one of the 516 inputs has at least one hold cell. Without the delay of its hold cells,
each input's worst hold path would end between -30.0 and +19.1 ps at FF (-11.7 to +55.7 at SS),
so FF sets the need. Repair gave them more than that need.

.. list-table:: ``smp_*`` hold paths at FF (ps, least / mean / most)
   :header-rows: 1

   * - figure
     - value
   * - hold cells on the path: 1, 2, 3, 4 or more
     - 213, 218, 54, 31 inputs
   * - delay of those hold cells
     - 30.3 / 47.8 / 77.9
   * - hold slack
     - 14.0 / 33.2 / 49.9
   * - hold slack without the hold cells
     - -30.0 / -14.6 / 19.1

On average an input needs about 20 ps for the 5 ps margin and has 47.8 ps. 564 of its 932 hold
cells date from the clock tree stage, whose repair on placement wires saw 1,017 failing ends
down to -32.2 ps (``4_1_cts.log``). The repair after routing added 361 more, and the counts of
the three stages add up to the final one, so no hold cell was taken away later.

Other paths
-----------

- The ``code_out`` ports have an output delay of 0 at least from the same reference register,
  and the tile's clock-to-output arc carries the launch. All 921 hold cells there came from the
  repair after detailed routing. With sign-off's SPEF the worst ``code_out`` hold path has
  28.0 ps at FF, and 8.2 ps without its hold cells (the sized port buffers kept), which is still
  above the margin.
- At the SRAMs the cells follow from the typical view's 50 ps hold at every corner and from the
  SRAM's own clock buffer at the end of the feeder branch (see "SRAM timing of the top"). 559 of
  the 567 came at the clock tree.
- Repair runs with ``scan_en`` free, so the shift paths into SI and from ``scan_in`` are repaired
  too (98 cells).

What would reduce it
--------------------

This run changes nothing. These would cut the count, each to be tried on its own:

- A minimum input delay for ``smp_*`` from the source's own hold figure, in place of 0. About
  35 ps at FF would leave the inputs without hold cells. The figure must come from the
  interface's owner.
- A pass after routing that takes back hold cells where the hold slack stands above the margin
  on sign-off's parasitics. At the inputs that is about 28 ps of excess on average, and at
  ``code_out`` all 921 cells by sign-off's SPEF. Leaving the port paths' hold to the repair on
  extracted wires, as global route already does, would size their cells on the routed tree
  rather than on placement wires.
- Input registers clocked earlier than the mean, within sign-off's bound for port registers.
  That costs the ``smp_*`` setup and adds to the hold of ``input_word`` into ``wdata_in``.
- A fast view of the SRAM in place of the typical one, for the cells at the SRAM pins.

Not checked
-----------

- "Without the hold cells" subtracts their delay on the present worst path. The path was not
  timed again without them, with the lighter load and other slews.
- Why the repair after routing padded ``code_out`` paths that sign-off's SPEF times at 8.2 ps
  or more was not found. That repair uses its own extraction and a wire margin of its own.
- Shift mode and the TT corner were not reported.
