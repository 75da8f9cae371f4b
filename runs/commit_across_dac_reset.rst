Commit across a dac reset
=========================

After the RTL freeze two faults of the 0.8 ns build came to light (design review G5 and G6). A
COMMIT that was pending when ``dac_rst_n`` fell could be lost, and flat timing in shift had been
recorded from the wrong line of its report. The first needs an RTL change, so both levels were
built and signed off again from the changed sources.

Commit handshake
----------------

The APB side ended the handshake on ``ack_sync`` alone, and the dac reset cleared
``commit_ack``, the shadow set and ``cfg_valid``. A reset that fell once the acknowledge had
reached ``ack_sync`` found ``commit_req`` already low after it, so the set stayed at its
defaults, STATUS read 0x0 and every channel stayed muted. The same reset cut ``commit_ack`` and
``cfg_valid`` to pulses of one to three ``dac_clk`` cycles at their 100 MHz synchronizers.

The dac reset no longer touches the handshake (design plan, Commit). A commit that has loaded,
or whose acknowledge fell fewer than 32 edges before, is kept through the reset by
``cfg_keep``, and one that has not loaded loads after it. ``commit_ack`` falls only after
``cfg_loaded`` is set, and LOADED now comes from ``cfg_loaded``. The APB reset reaches the dac
domain through a synchronizer of its own (``apb_reset_sync``), ends the handshake there and
clears the kept state, which also clears these registers at power-up. The crossings check of
both levels passes with the new synchronizer and ``cfg_loaded`` listed.

The model follows the new register equations, and its unit tests gained a class for the
handshake (41 tests). New segments of the existing runs, generated from the model:

.. list-table::
   :header-rows: 1

   * - run
     - segment
     - on the RTL of 2da2e1c
   * - ``test=dac_reset``
     - reset from between APB edges j+2 and j+3 of a COMMIT, two APB periods long; STATUS read
       at j+11
     - ``prdata expected 00000004 actual 00000000``, then mid-scale where codes are expected
   * - ``test=dac_reset``
     - reset one edge after ``commit_ack`` rises
     - codes at mid-scale at edges 1180 to 1186, since the old RTL loads again after the reset
       and restarts later
   * - ``test=dac_reset``
     - reset after ``commit_ack`` falls, with PENDING still 1 (``keep_count`` at 21)
     - ``prdata expected 00000004 actual 00000000`` and mid-scale at edges 1451 to 1690
   * - ``test=apb_reset``
     - COMMIT accepted during a dac reset, then an APB reset before the dac reset ends
     - ``prdata expected 00000002 actual 00000006`` and live codes where mid-scale is expected

Each segment was also run alone in a variant of ``test=dac_reset`` and fails alone on the old
RTL. On the new RTL all twelve runs pass, coverage is 100% of lines and branches, and the
four-state reset check passes with both seeds. An earlier reset of ``test=weights`` now falls in
the keep window of the commit before it, so that commit is kept and the run's expected codes
changed with the model. The top's mutants check caught 30 of 30 and 19 of 20 in control logic in the final whole
sign-off, the survivor being ``fetch_live`` as before. In the sign-off of the rebuilt layout, and
in a separate ``--only mutants`` run, the same draw counted a second control survivor (18 of
20): the tile's reset inverted in the datapath gate's enable, which the other runs set aside by
rule as a change of scan mode or idle pins alone. That mutant runs the tile's datapath clock
while muted and stops it in reset, and every word is then held, so we know of no output that it
changes.

Flat timing in shift
--------------------

The whole-design sections of the flat report list two paths of each path group, group by group.
In shift the ``dac_clk`` paths have the 10 ns period and come last. The +4,636 ps recorded for
the first pass is of the size of that group alone. On the final layout of this run its worst
path reads +4,623.7 ps (``tiles[7]`` ``partner_q[31]`` to ``scan_out[30]``), while the session's
worst paths are the crossing into ``restart_q`` (+109.2 ps under the 640 ps bound), the APB read
(+193.5 ps, ``apb_paddr[3]`` to ``apb_prdata[3]``) and the reset into its synchronizer (+204.0
ps). The first pass's report was not kept, so the group is inferred from the size of the
figure. The sections now list their paths by slack, and the verdict line names the worst path
of the session:

::

    flat shift at SS: setup 109.2 ps (u_register_file.coef[6].value[7]$_SDFF_PP0_/QN to
      chan[2].u_channel.restart_q$_SDFF_PP0_/D), hold 22.0 ps (...)

Layout
------

The new workload activity moved the tile's layout as well, so both levels were laid out again
from the floorplans of the freeze. The tile signed off at +30.2 ps setup and +6.9 ps hold
(first pass: +29.1 and +3.8 ps).

The top's first sign-off on the hold-repaired layout failed setup at -27.7 ps: a ``cfg_coef``
net from ``chan[1]`` to tile 2 behind three of the kit's delay cells, which repair had taken as
slew buffers, and 105 ``smp_data`` inputs of channel 0 at up to -10.5 ps. The flow's own reading
of the same database was -62.5 ps at SS. Its last stage repairs hold at FF alone and never
looks at SS, so the delay cells that it sizes and inserts are not weighed against setup.
Channel 0's input registers also capture on the early derate of a clock path of about 430 ps
against budgets counted from the late derate of their reference register, which leaves their
``smp_*`` paths a window of a few tens of ps between setup at SS and hold at FF.

A scripted setup ECO now follows the hold repair (stage ``6_2_setup``). Sign-off times the
hold-repaired layout, and each endpoint below +1 ps at SS gets moves on its path, one step at a
time, on sign-off's own parasitics: hold-repair delay cells a size smaller, other delay cells
plain buffers, other logic its SLVT flavour, then SLVT buffers and inverters a size up. A
session at FF takes a move back while a hold path through its cell is below +6 ps. Only the
changed cells are then legalised and only their nets routed again.

The top's layout did not repeat from one run to the next:

.. list-table::
   :header-rows: 1

   * - run of the top from the same placement
     - machine
     - sign-off before the setup ECO
   * - first, with the tile's views (commit eda8644)
     - beside the end of the tile's sign-off
     - -27.7 ps (``chan[1]`` ``cfg_coef[53]`` into tile 2), 106 endpoints
   * - rebuild, because a settings file changed
     - beside the top's 8-core sign-off
     - -84.1 ps (``chan[0]`` ``cfg_coef[138]`` into tile 0), 75 endpoints
   * - final, tree stage alone, then the flow alone
     - quiet
     - -11.2 ps (``smp_data[505]``), 106 endpoints

The rebuild diverged at the clock tree: its repair table differs from the first row on. Two
runs of the tree stage alone on the quiet machine, from the same database, wrote the same DEF,
and their repair tables equal the first run's. We took that tree for the final run and let the
flow go on alone from it, which again gave a layout of its own after the tree. The setup ECO
closed the rebuild's layout too (+1.8 ps at sign-off); that layout was dropped for the one from
the quiet tree. We have not found what varies.

Results
-------

Every figure below comes from the final run on the inputs of commit dc1f6a4, at four threads,
with the sign-off run of the hold-repaired layout that the setup ECO read
(``build/signoff-eco/denc_top``). The setup ECO changed 120 cells, 117 of them ``smp_*`` port
buffers taken to SLVT, and routed 241 nets again. In its plan every endpoint reached +1.1 ps or
more at SS, and every hold path through a changed cell +9.9 ps or more at FF.

::

    SIGNOFF OPEN denc_tile (not signed off): 24 passed; open: coverage, mutants
    SIGNOFF OPEN denc_top (not signed off): 26 passed; open: power, ir, levels
    flat func at SS: setup 0.8 ps (smp_data[124] to chan[0].u_channel.u_feeder.input_word[124]$_DFF_P_/D)
    flat shift at SS: setup 109.2 ps (u_register_file.coef[6].value[7]$_SDFF_PP0_/QN to
      chan[2].u_channel.restart_q$_SDFF_PP0_/D)

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
     - first pass at 0.8 ns (tile, top)
   * - setup at SS, sign-off
     - +30.2 ps
     - +0.9 ps (``smp_data[124]`` into ``chan[0]``'s ``input_word[124]``)
     - +29.1, +2.2 ps
   * - setup at SS before the setup ECO, sign-off
     -
     - -11.2 ps (``smp_data[505]`` into ``chan[3]``), 106 endpoints
     -
   * - hold at FF, sign-off
     - +6.9 ps
     - +5.7 ps
     - +3.8, +7.1 ps
   * - flat timing, func SS setup, FF hold
     -
     - +0.8 ps, +5.7 ps
     - +2.1, +7.0 ps
   * - flat timing, shift SS setup, FF hold
     -
     - +109.2 ps (crossing into ``chan[2]``'s ``restart_q``), +5.7 ps
     - not known, +7.0 ps
   * - SRAM paths, estimates on the typical view
     -
     - setup +186.5 ps (write data, SS), hold +10.4 ps (read address, FF)
     - +181.0, +13.2 ps
   * - static IR drop
     - 0.87%
     - not judged
     - 0.82%, not judged
   * - global-route overflow
     -
     - 125 tracks
     - 148 tracks
   * - hold cells, and cells sized for hold
     - 246 and 99
     - 1,051 and 76 (1,029 on ``smp_*``)
     - 224 and 110; 1,037 and 44
   * - flops behind clock gates
     - 99.7%
     - 98.4%
     - 99.7%, 98.6%
   * - SLVT share of cells
     - 12.9%
     - 10.0%
     - 16.6%, 7.2%
   * - utilization
     - 57.00% at the floorplan
     - 53.04%
     - 57.00%, 53.03%
   * - mutants caught, all and control
     - not judged (locked ``denc_tile_tb``)
     - 100%, 95% (survivor ``fetch_live``)
     -
   * - latency, codes a cycle
     - 19, 32
     - 19, 32
     - 19, 32

Power at TT over the full-load window, on the routed netlists of both levels with sign-off's
parasitics (``make check-power-ratios``, at ``+period_ns=0.8``): standard cells 187.81 mW
(eight tiles 165.92 mW, top's own 21.90 mW; first pass 187.79 mW) and 30 mW of SRAMs. Idle
reads 2.2% and two of four channels 52.3% of full load.

The hand-off check of reference registers failed at first: the resolved constraints named the
``dac_clk`` register nearest the mean at SS, ``chan[0].u_channel.u_feeder.read_word[95]``,
which lay +5.3 ps from sign-off's mean at FF against 5 ps allowed. The register is now the one
whose largest distance from the mean of every corner in sign-off's records is least
(``chan[2].u_channel.u_feeder.window_even[161]``, within 1.9 ps), and ``make handoff`` passes.

Not checked
-----------

- Whether the tree stage repeats on a quiet machine, and what in it varies.
- The top's power and drop, which sign-off still does not judge (design review G2).
