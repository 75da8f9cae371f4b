Verification notes
==================

The design is verified at the top, against the reference model, by one self-checking
testbench. The tile is tested where it stands, through the top, so its eight copies are all
exercised by every run. These notes say what was run and what it showed.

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
(whole sign-off runs on the layouts of commit 555397c). The project's four-state reset run
(``make check-reset4``) found no unknown control output and only mid-scale code words after
both resets, on the RTL and on the routed netlists. The scan shift run (``make check-scan``)
flushed all 41 chains of the routed top, 31,217 flops, with no fault.

Coverage and mutants
--------------------

The sign-off command's coverage run reached 100% of lines (222 of 222) and of branches (90 of
90). Its mutant run at the top caught 30 of 30 mutants over all modules and 18 of 20 in
control logic. The two survivors change no output, and no test can catch them:

- ``fetch_live`` of a feeder kept through the restart edge. The word that it marks live is
  always followed by a dead word, whose ``ctl_hold`` sets the hold flags of every word in the
  tile at the next edge, so the stale word is never driven and its samples reach no live
  window.
- The tile's datapath gate enable with the reset term inverted. It only keeps the datapath
  clock running while unmuted, or stopped in a muted reset. The datapath has no reset, and
  every word in it is held after either case, so only power changes.

The mutant run at the tile level, drawn from the tile's RTL and run through the same
testbench, caught 30 of 30 mutants over all modules and 15 of 20 in control logic, one more
being proved equivalent. The five survivors change no output of the top:

- The datapath gate and the lane 2 and 3 gate held open, or opened while muted. These gates
  only save power, because the lanes' results are unused in the half-rate modes and every
  word computed while muted is held.
- The reset term of the code register's mid-scale select stuck at 0. The top mutes a channel
  one edge before its tiles see the reset, so ``ctl_mute`` already selects mid-scale.
- The ``hold15`` term of the same select stuck at 0. A word that reaches the code register
  after ``ctl_hold`` has fallen is a dead word whose encoder register and predecessor were
  both loaded as mid-scale, so its code is mid-scale with no correction anyway. The last
  word whose predecessor was live reaches the code register while ``ctl_hold`` is still
  high.

These terms are kept because the tile's own behaviour must not depend on how the top drives
it. A testbench of the tile alone could catch the last two, and is not written yet.
