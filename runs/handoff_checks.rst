Hand-off views against the layout
=================================

``make handoff`` gathers each level's hand-off set from the final databases, and two checks
judge it. ``make check-handoff-lef`` compares each abstract's outline, pins (names, direction,
layers and shapes) and layers with the final DEF. ``make check-handoff-timing`` times the top
at SS and FF twice, once flat (both levels' netlists, sign-off's SPEF of both at each tile copy)
and once as the top's Liberty in a wrapper, with the same constraints less port delays and
uncertainty, and compares every figure at the ports. A figure may differ by 5% of its value or
by 0.5% of its clock's period, whichever is larger (5 ps at ``dac_clk``, 50 ps at ``apb_clk``).
Both checks are part of ``make checks``; they took 4 s and 42 s.

The top's Liberty was first written from the layout tool's own extraction, which gives about
9% more capacitance than sign-off's. Against flat timing on sign-off's SPEF, which the macro's
users get, the sample inputs' setup was then up to 9 ps pessimistic and their hold up to
9.5 ps optimistic at SS, and 462 figures failed. The top's views now read sign-off's SPEF.

Results
-------

``make signoff`` in a clean clone of release 1.0 (commit 2d0d50f); the figures at SS, Liberty
against flat, in ps.

.. list-table::
   :header-rows: 1

   * - group
     - figures
     - flat
     - difference
   * - ``smp_*`` setup and hold
     - 2,064
     - -154.9 to 239.3
     - 0.0
   * - APB inputs setup and hold
     - 124
     - -242.3 to 836.0
     - 0.0 to +0.6
   * - ``code_out`` clock to output
     - 9,856
     - 421.6 to 576.6
     - -2.9 to +5.1
   * - APB outputs clock to output
     - 136
     - 379.3 to 921.8
     - -29.5 to +27.6
   * - APB inputs to outputs
     - 66
     - 73.2 to 689.1
     - -0.5 to +3.1
   * - clock insertion
     - 8
     - 257.6 to 402.7
     - 0.0 to +1.2

The largest differences, on ``apb_prdata``, come from the model's coarse load tables, whose
first load points beyond the pin's own capacitance are 23 and 184 fF. The LEF check found the
outline and all 3,150 pins of the top and every pin of the tile equal to their DEFs. It notes
that the top's M9 supply pins reach 9 nm and the obstructions 23 nm past the north edge.

Each check was seen to fail once on a bad input, in ``build/handoff-scratch``:

- a copy of the top's SS Liberty with the setup arc of ``smp_data[5]`` shifted by 20 ps::

    smp_data[5] setup_rise: Liberty -77.7 ps, flat -97.7 ps, +20.0 ps against 5.0 ps allowed
    FAIL port timing at SS

- a copy of the top's LEF with ``code_out[100]`` moved by one track::

    pin code_out[100]: LEF has M5 (38.592 0 38.616 0.084), DEF has M5 (38.448 0 38.472 0.084)
    FAIL build/handoff-scratch/bad-lef/denc_top.lef

Not checked
-----------

- The tile's Liberty is not compared with flat timing; the top's sign-off reads it as given.
- No Liberty of shift mode is written, so shift is compared only through flat timing.

Reference registers on sign-off's parasitics
--------------------------------------------

The ``_resolved`` constraints of release 1.4 named channel 0's ``ctl_hold`` register as the
``dac_clk`` reference of the top, which sign-off's parasitics clock 23.3 ps after the mean at
SS (4.3 ps in 1.3). ``flow/handoff/sdc.tcl`` read the final database and the SS Liberty and then
the SDC, whose ``at_mean_arrival`` measured the clock tree without any SPEF. Sign-off reads its
SPEF before the SDC, so the two picked on different wires. None of the checks above saw it,
because ``check-handoff-timing`` takes the port delays off.

The step now reads the level's sign-off SPEF (``build/signoff/LEVEL/parasitics/SS.spef``)
before the SDC and stops if a loaded net is left without parasitics. The corner is
``HANDOFF_REFERENCE_CORNER`` and sets the Liberty and the SPEF together. ``make handoff`` ends
with ``make check-handoff-references``, which looks up every named register in sign-off's
timing record of the same mode (``timing/MODE/CORNER/sta.tsv``) and fails if it is clocked more
than 5 ps from the mean of sign-off's registers at SS, TT or FF.

``make handoff HANDOFF=/var/cache/denc/hh/ref15`` at commit b8ee782 on the 1.4 release build
took 10 s. Every file of the set equals that of ``build/handoff`` except the reference lines of
the ``_resolved`` files and the manifests. From the logs and the check's report::

    every loaded net is annotated by build/signoff/denc_top/parasitics/SS.spef
    dac_clk counts from chan[2].u_channel.u_feeder.read_word[113]$_SDFF_PP0_/CLK
    apb_clk counts from u_register_file.coef[10].value[3]$_SDFF_PP0_/CLK
    PASS reference registers

Clock arrival of each named register against sign-off's mean, in ps, for the release build's
files (picked on the layout alone) and the new ones (on sign-off's SPEF). Func and shift name
the same registers.

.. list-table::
   :header-rows: 1

   * - clock, level
     - pick
     - register
     - SS
     - TT
     - FF
   * - ``dac_clk``, top
     - layout alone
     - ``chan[0].u_channel.ctl_hold``
     - +23.3
     - +19.2
     - +16.9
   * - ``dac_clk``, top
     - sign-off's SPEF
     - ``chan[2].u_channel.u_feeder.read_word[113]``
     - -0.1
     - +2.2
     - +3.3
   * - ``apb_clk``, top
     - layout alone
     - ``u_register_file.coef[3].value[0]``
     - -2.8
     - -1.6
     - -0.7
   * - ``apb_clk``, top
     - sign-off's SPEF
     - ``u_register_file.coef[10].value[3]``
     - 0.0
     - -0.3
     - -0.8
   * - ``dac_clk``, tile
     - layout alone
     - ``encoder_unary_q[185]``
     - -0.3
     - -0.4
     - -0.6
   * - ``dac_clk``, tile
     - sign-off's SPEF
     - ``lane[0].lower.u_lane.low_q[67]``
     - 0.0
     - +0.1
     - +0.1

The new ``apb_clk`` register is the one that sign-off picks at SS. Sign-off's own picks lie
within 0.1 ps of its mean at every corner. ``make check-handoff-lef check-handoff-timing`` on the
new folder passed (both LEFs, port timing at SS and FF) in 20 s.

With ``HANDOFF_REFERENCE_CORNER=TT`` or ``FF`` each level's pick lies within 0.1 ps of sign-off's
mean at that corner, and the TT pick within 0.8 ps at all three. SS stays the default, as the
integration notes have it. A pick on all three corners in one session gave 0.5 ps at most at the
top, but the layout tool's annotation report covers the first corner only, and a tile SPEF with
holes at TT passed unseen, so that was not taken. Sign-off's copies of the SEQ Liberty, with the
clock gates' arcs mended, gave the same picks as the kit's at the top at SS.

Both new checks were seen to fail once on a bad input:

- ``check-handoff-references`` on the release build's files (``HANDOFF_RESOLVED=build/handoff``)::

    denc_top func dac_clk: chan[0].u_channel.ctl_hold$_SDFF_PP1_/CLK is clocked +23.3 ps from sign-off's mean at SS, 5 ps allowed
    FAIL reference registers

- the tile's pick with a copy of its SS SPEF that lacks 200 nets::

    Error: sdc.tcl, 52 handoff: 200 loaded nets without parasitics in
    /var/cache/denc/hh/ref15-bad/denc_tile_SS_holes.spef, such as {cfg_coef[0]} {cfg_coef[100]} ...

Not checked: flat timing of the ports with the new ``_resolved`` files, and a clean ``make
signoff`` with this change. ``make checks`` does not list ``check-handoff-references``, which runs
with ``make handoff``.
