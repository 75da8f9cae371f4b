Output hold budgets of the top
==============================

The top's flow sets the minimum output delays of ``code_out``, the APB outputs and
``scan_out`` a second time after the SDC, from the early clock arrival at the budget's
reference register, so that the layout tool reads output hold as sign-off does. Stages
4_1_cts, 5_1_global_route, 5_2_detail_route and 6_1_eco, flat timing and the hold-cell report
all warn at this step that a minimum lies over a maximum and that both count as given, which
may flatter slacks. We checked whether any output hold slack reads better than sign-off's, and
how the budgets can be set without the warning.

Every figure comes from the release 1.2 build (commit 2e1cc30, with the layout inputs of
930877f), read by hand in sessions of the layout tool with the environment of the make targets
and every output outside the build. The flow's reading is the 6_1_eco database at FF with the
layout tool's extraction, the SDC read again and the minimum delays set as the stage sets them.
Flat timing's reading follows ``flow/denc_top/flat_timing.tcl`` at FF in func. Sign-off's
figures are the output hold rows of its func FF timing record. We also read the final database
on sign-off's SPEF with sign-off's reference registers, as the hold-cell report opens it.

Budgets as the timer holds them
-------------------------------

The constraints were written back with ``write_sdc`` after the SDC and after
``count_output_hold_from_early_arrival``, in the flow's session on the 6_1_eco database. The
layout tool picks its own reference register near the mean arrival (``input_word[16]`` of
channel 0's feeder, not sign-off's ``current_word[33]``).

.. list-table:: ``code_out[0]`` and ``apb_pready`` at FF (ps)
   :header-rows: 1

   * - port
     - after the SDC
     - after the minimum is set again
   * - ``code_out[0]``, maximum
     - 350, against the reference pin
     - 350, against the reference pin
   * - ``code_out[0]``, minimum
     - 0, against the reference pin
     - -208.7, source and network latency included, no reference pin
   * - ``apb_pready``, maximum
     - 4500, against the reference pin
     - 4500, against the reference pin
   * - ``apb_pready``, minimum
     - 0, against the reference pin
     - -151.7, source and network latency included, no reference pin

The SDC's minimum is removed before the new one is set, so a single minimum remains. The
minimum path of ``code_out[0]`` shows the change (``report_checks -path_delay min
-format full_clock_expanded``)::

    after the SDC
     2.2  241.3 ^ chan[0].u_channel.u_feeder.input_word[16]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    10.0  251.3   clock uncertainty
   -12.6  238.7   clock reconvergence pessimism
     0.0  238.7   output external delay
          30.5   slack (MET)

    after the minimum is set again
     0.0    0.0   clock network delay (propagated)
    10.0   10.0   clock uncertainty
     0.0   10.0   clock reconvergence pessimism
   208.7  218.7   output external delay
          50.5   slack (MET)

The maximum path reads 530.8 ps of slack both times, with the same required time of 841.3 ps.

Output hold at FF against sign-off
----------------------------------

The table gives the range of each reading less sign-off's over the 2,464 ``code_out`` ports
and the 34 APB outputs (``apb_prdata*``, ``apb_pready``, ``apb_pslverr``). A positive
difference reads hold better than sign-off.

.. list-table:: Output hold at FF, func, less sign-off's (ps)
   :header-rows: 1

   * - reading
     - ``code_out``
     - APB outputs
   * - flow, 6_1_eco, minimum from the SDC alone
     - -32.2 to -18.8
     - -26.7 to -11.9
   * - flow, 6_1_eco, minimum set again
     - -3.2 (``code_out[1553]``) to +1.2 (``code_out[319]``)
     - -13.5 (``apb_prdata[5]``) to +0.1 (``apb_pslverr``)
   * - flat timing, minimum from the SDC alone
     - -30.0 to -20.3
     - -25.4 to -11.4
   * - flat timing, minimum set again
     - -0.6 (``code_out[996]``) to -0.2 (``code_out[1840]``)
     - -9.5 (``apb_prdata[4]``) to +0.1 (``apb_prdata[6]``)
   * - final database on sign-off's SPEF, minimum set again
     - -0.1 to +0.1
     - -9.5 (``apb_prdata[4]``) to +0.1 (``apb_prdata[6]``)
   * - worst port: flow, flat, sign-off
     - 28.8, 29.3, 29.7
     - 49.5, 51.0, 51.0

Output setup at FF is the same before and after the minimum is set again in each reading.

The minimum set again does not flatter any slack. On sign-off's wires and reference
registers every ``code_out`` port reads within 0.1 ps of sign-off, so the budget itself is
sign-off's. The flow reads 1,528 ``code_out`` ports better than sign-off, by at most 1.2 ps,
because it times its own extraction against its own reference register. That is well inside
the 4 ps that the hold repair adds for extraction. Flat timing reads no ``code_out`` port better
than sign-off. On the APB outputs the largest gain over sign-off is 0.1 ps, in the flow and in
flat timing alike.

Proposed change
---------------

Setting the minimum in another way showed when the warning appears. It appears wherever a
port's maximum is given against the reference pin and its only minimum is given with the
latency included. Removing the SDC's minimum first, as the flow already does, leaves the
warning, and so does setting the minimum before the maximum. Setting both with the latency
included clears it, but the maximum then loses the reconvergence credit, and output setup read
3.7 to 12.6 ps lower on ``code_out``.

We propose to keep the SDC's pair against the reference pin whole and to add the minimum from
the early arrival beside it. The minimum against the reference pin becomes the late less the
early arrival at the reference register, which the layout tool reads as the early arrival less
the reconvergence credit. Under ``-add_delay`` the worse value holds, so the minimum from the
early arrival always binds. The change lies in ``flow/denc_top/output_hold.tcl`` alone:

.. code-block:: tcl

   set reference [lindex $outside end]
   set early [get_property $reference arrival_min_rise]
   set late [get_property $reference arrival_max_rise]
   unset_output_delay -min -clock $clock $ports
   set_output_delay {*}$outside -min [expr {$late - $early}] -add_delay $ports
   set_output_delay -min [expr {-$early}] -clock $clock -source_latency_included \
       -network_latency_included -add_delay $ports

The procedure serves every stage from the clock tree on (through ``read_constraints_on_wires``
in ``flow/denc_top/setup.tcl``), flat timing and the hold-cell and SRAM timing reports. We tried
it against the present procedure on fresh reads of the SDC:

.. list-table:: Trial of the proposed change
   :header-rows: 1

   * - session
     - warnings, present and proposed
     - output ports with another slack
     - worst hold and setup (ps)
   * - 6_1_eco at FF, layout tool's extraction
     - 2 and 0
     - 0 of 2,539, minimum and maximum
     - +9.23 and +268.76, both
   * - 5_2_detail_route at SS and FF together
     - 2 and 0
     - 0 of 2,539, minimum and maximum
     - -31.38 and +161.91, both
   * - flat timing at FF
     - 2 and 0
     - 0 of 2,498
     - +6.92, both
   * - final database on sign-off's SPEF at FF
     - 2 and 0
     - 0 of 2,498
     - +8.16, both

Every slack stays as it is, so no repair should decide differently. The 1.2 databases were
made with the present procedure and must not change, so the change waits for the next
release, whose stages will then run without the warning. It was not run through whole
stages, and sign-off, which reads the SDC alone, is not affected.

Not checked
-----------

- The APB outputs read up to 13.5 ps worse than sign-off in the flow and 9.5 ps worse in flat
  timing (``apb_prdata[4]`` and ``apb_prdata[5]``), also on sign-off's SPEF with its
  reference registers. The cause was not traced. It is pessimistic, and these ports keep
  50 ps of hold and more.
- Only func at FF was compared port by port. Shift and SS were not.
- The trial replaced the procedure within one session. No stage was run again with it.
