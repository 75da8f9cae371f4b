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
