Verification notes
==================

The design is verified at the top, against the reference model, by one self-checking
testbench. The tile is tested where it stands, through the top, so its eight copies are all
exercised by every run, and alone by a testbench of its own that drives it in ways the top
never does. These notes say what was run and what it showed.

Testbench
---------

The testbench drives ``denc_top`` from the case files that the case generator writes with the
reference model, and compares every code word after every edge and every APB response. It
also checks on its own that every driven code is a legal thermometer code, that PREADY is high
in every access phase once the internal APB reset has ended, and that a channel whose MUTE bit
is set drives mid-scale once the synchronizer delay has passed.

.. list-table:: Runs at commit cc9542f, all ending BENCH PASS
   :header-rows: 1

   * - run
     - dac cycles
     - what it covers
   * - ``test=workload``
     - 890
     - four channels in NRZ, 600 cycles of sustained random traffic, latency marker
   * - ``test=partial``
     - 610
     - channels 0 and 1 running, 2 and 3 muted
   * - ``test=idle``
     - 530
     - every channel muted
   * - ``test=modes``
     - 950
     - the three modes, four commits in traffic, a coefficient change restarting every channel
   * - ``test=delays``
     - 1,020
     - D = 0, 1, 2, 5, 126 and 127 past the 128-entry wrap, in all three modes
   * - ``test=mute``
     - 870
     - mute and unmute in traffic, restarts at D = 0, 1, 2 and 127, the corr = 31 restart
       stream at D = 0 and 1
   * - ``test=dac_reset``
     - 760
     - a dac reset alone in traffic, a sample word in the first cycle after it, a commit
       pending across it
   * - ``test=apb_reset``
     - 800
     - an APB reset alone in traffic, an access in the first cycle after it, an APB reset just
       after a COMMIT
   * - ``test=apb_errors``
     - 890
     - unmapped and misaligned addresses, STATUS writes, staged and COMMIT writes while pending,
       mode 3
   * - ``test=saturation``
     - 790
     - full-scale samples and coefficients, saturation of y, neg(y) and corr at both signs

The workload run gives 32 code words per cycle and a latency of 16 cycles. All ten runs
together take under a second of simulation.

Netlists
--------

The sign-off command's gate simulation ran all ten runs on the synthesized and the final
netlists of both levels, from three random starts and from all ones, and every run passed
(whole sign-off runs from a clean clone of commit 27a6b79). The project's four-state reset run
(``make check-reset4``) found no unknown control output and only mid-scale code words after
both resets, on the RTL and on the routed netlists. The scan shift run (``make check-scan``)
flushed all 41 chains of the routed top, 31,217 flops, with no fault.

Coverage and mutants
--------------------

The sign-off command's coverage run reached 100% of lines (222 of 222) and of branches (90 of
90). Its mutant run at the top, in the whole sign-off from a clean clone of commit 27a6b79,
caught 30 of 30 mutants over all modules and 19 of 20 in control logic. The survivor changes no
output, and no test can catch it:

- ``fetch_live`` of a feeder kept through the restart edge. The word that it marks live is
  always followed by a dead word, whose ``ctl_hold`` sets the hold flags of every word in the
  tile at the next edge, so the stale word is never driven and its samples reach no live
  window.

The command set one more aside by its own rule and drew another in its place: the tile's
datapath gate enable with the reset term inverted. It only keeps the datapath clock running
while unmuted, or stopped in a muted reset. The datapath has no reset, and every word in it is
held after either case, so only power changes.

The mutant run at the tile level draws from the tile's RTL and runs both benches: the top's,
with the tile in place, and the tile's own (below). It caught 30 of 30 mutants over all modules
and 18 of 20 in control logic, one more being proved equivalent. With the top's bench alone it
was 15 of 20. The two survivors change no output of the tile:

- The lane 2 and 3 gate opened while muted, or held open. The lanes' results only feed the
  stage 11 register, which sits behind the datapath gate, and the half-rate modes ignore them.
  Every word that they move while muted carries a hold flag, so only power changes.

The tile's own bench caught the three that the top cannot show:

- The reset term of the code register's mid-scale select stuck at 0 (``test=reset``). The top
  mutes a channel one edge before its tiles see the reset, so ``ctl_mute`` already selects
  mid-scale there.
- The ``hold15`` term of the same select stuck at 0 (``test=mute``).
- The datapath gate held open (``test=mute``). The encoder register then keeps loading while
  muted, which shows on ``xe_code_out`` and ``xw_code_out``. In the top the partner tile is
  muted too, so no code changes.

Tile testbenches
----------------

Two testbenches drive ``denc_tile`` alone, each against a reference of its own written from the
register equations of the plan. The sign-off command runs both as extra benches of the tile,
which count for coverage and mutants but not at a release.

The directed bench (``tile_unit_tb``) replays vectors that the tile's reference
(``model/tile_vectors.py``, written from the register equations of the plan) writes to
``tests/cases/tile_unit_*.hex``. It compares ``code_out``, ``xe_code_out`` and ``xw_code_out``
after every edge wherever the reference defines them, so from the first reset edge on.

.. list-table:: Runs, all ending BENCH PASS
   :header-rows: 1

   * - run
     - what it covers
   * - ``test=modes_even``, ``test=modes_odd``
     - the three modes on an even and an odd tile
   * - ``test=mute``
     - mute and unmute with live words in the pipe
   * - ``test=reset``
     - reset in traffic with ``ctl_mute`` low
   * - ``test=hold_even``, ``test=hold_odd``
     - restarts as the top drives them, and ``ctl_hold`` pulses that the top never drives
   * - ``test=saturation``
     - full-scale samples and coefficients
   * - ``test=exchange``
     - arbitrary partner codes on ``xe_code_in`` and ``xw_code_in``

The bench changes the configuration only while ``ctl_hold`` or ``ctl_mute`` is high, and the
reference checks that every word reaching ``code_out`` saw one configuration. In the half-rate
modes it drives random data on window positions 10 and 11, which the feeder holds at 0, and
expects it to be ignored. ``scan_out`` is not checked, and mode 3 is never driven.

The random bench (``denc_tile_tb``) carries its reference in SystemVerilog and draws its
stimulus from a seeded generator of its own, so every simulator sees the same cycles. It
changes the configuration only on an edge followed by one with ``ctl_hold``, ``ctl_mute`` or
reset active, and drives the partner inputs with thermometer codes only.

.. list-table:: Runs, each on an even and an odd tile, all ending BENCH PASS
   :header-rows: 1

   * - run
     - what it covers
   * - ``test=traffic``
     - random samples, coefficients and weights in the three modes
   * - ``test=holds``
     - restarts and ``ctl_hold`` patterns
   * - ``test=mutes``
     - mute and unmute in traffic
   * - ``test=resets``
     - reset in traffic, with and without mute
   * - ``test=saturation``
     - full-scale samples and coefficients

Neither bench lets a configuration change reach a word that is then driven. At a load the
channel does let two such codes through (edges L and L+1 in the plan's timing of events),
and the top's testbench checks those against the model in ``test=modes``. Both benches expect ``xe_code_out`` and ``xw_code_out`` to hold still while muted, because the
plan's clock-gate table stops the tile's datapath then. Both end a run with a mismatch in
BENCH FAIL, and the mutant runs below show each of them failing.
