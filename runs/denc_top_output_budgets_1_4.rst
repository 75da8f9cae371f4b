Output hold budgets of the top in release 1.4
=============================================

Up to release 1.3 the top's flow removed the SDC's minimum output delay of ``code_out``,
``scan_out`` and the APB outputs and set a new one from the early clock arrival at the budget's
reference register. The layout tool then warned (STA-3438) that a port's minimum and maximum
were given in different forms, in every stage from the clock tree on, in flat timing and in the
hold-cell and SRAM reports. The run record "Output hold budgets of the top" showed the warning
harmless and worked out a form without it. Release 1.4 takes that form (commit 069af33): the
SDC's pair against the reference register stays, its minimum set again to the late less the
early arrival there, which never binds, and the early-arrival minimum is added with
``-add_delay``. Sign-off's SDC keeps its budgets counted from the mean clock arrival.

Every figure below comes from the 1.4 build of the top with the inputs of commit 23ca678, read
in sessions of the layout tool with the make targets' environment. The flow's reading is the
final database (``6_1_eco``) at FF with the layout tool's extraction and the SDC read again as
the stage reads it. Flat timing's reading follows ``flow/denc_top/flat_timing.tcl`` at FF.
Sign-off's figures are the output hold rows of its FF timing record.

Warning
-------

STA-3438 appears in none of the 45 logs of the flow (floorplan to ECO stage and GDS), flat
timing, the hold-cell and SRAM reports, the project's checks and the hand-off.

Output hold at FF against sign-off
----------------------------------

.. list-table:: Output hold at FF, func, less sign-off's (ps); a positive difference reads better
   :header-rows: 1

   * - reading
     - ``code_out`` (2,464)
     - APB outputs (34)
     - ``scan_out`` (41)
   * - flow, 6_1_eco
     - -2.7 to +3.0
     - -9.0 to +1.9
     - -2.9 to +27.6 (``scan_out[28]``)
   * - flat timing
     - -0.6 to -0.2
     - -9.0 to +0.1
     - -0.8 to +2.1
   * - worst port: flow, flat, sign-off
     - 32.9, 29.7, 30.1
     - 118.3, 116.6, 116.6
     - 111.8, 108.5, 108.5

In shift mode the APB and ``scan_out`` readings equal those of func. ``code_out`` moves by its
5 fF load in shift (worst port 34.3 ps in the flow, 31.1 in flat timing, 31.5 at sign-off) with
the same ranges.

The new form flatters no budget. On each port the flow's session gives the same minimum and
maximum slack with the procedure of 1.3 and with that of 1.4, for all 2,539 output ports in func
and in shift, and output setup reads lower than sign-off's in both (the flow -29.8 to -15.8 ps
on ``code_out``).

The flow reads 31 of the 41 ``scan_out`` ports more than 4 ps better than sign-off, up to
27.6 ps, with either procedure. On ``scan_out[28]`` and ``scan_out[40]`` the ports end in long
chains of buffers and inverters, and the layout tool's extraction gives their nets 5 to 20% more
capacitance than sign-off's, so the data arrives later in the flow (+24.2 ps on
``scan_out[28]``). This is the extraction gap already listed for ``scan_in``. Every ``scan_out``
port keeps 108.5 ps of hold or more at sign-off, so no repair depends on it.

Not checked
-----------

Output hold at SS was not compared port by port. The final database on sign-off's parasitics
was not read again for this record. The APB outputs read up to 9 ps worse than sign-off in the
flow and flat timing alike, as in 1.2, and that gap is not traced further. Of the ``scan_out``
gaps only those of ports 28 and 40 were traced.
