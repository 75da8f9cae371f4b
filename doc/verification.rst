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

The testbench of release 1.4 is the locked testbench of release 1.3. It holds the ten runs
below and the two weight runs, ``test=workload_weights`` and ``test=weights``, with the watched
windows of the per-channel weights (Per-channel weights below). The sign-off command's lock
step checks that ``tb/`` equals it.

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

Release 1.4 changes the feeder's input stage. Each sample port drives its input register alone,
and the registered valid masks the word one stage later. Every bit-exact run covers the change,
and the workload run's latency figure checks that the latency stays 16 cycles. The release run
gives their results on the 1.4 RTL.

Netlists
--------

The sign-off command's gate simulation ran all ten runs on the synthesized and the final
netlists of both levels, from three random starts and from all ones, and every run passed
(whole sign-off runs in ``make signoff`` from a clean clone of release 1.0, commit 2d0d50f).
Sign-off's comparison of the tile's final netlist with the RTL proves every output and 2,434
of the 3,293 registers' next states. The other 859, the glitch-correction registers, rest on
64 random runs of 20,000 cycles with no difference. The project's own equivalence check proves
the tile's synthesized netlist and its netlist after global placement equal to the RTL in full
(``make tile-equivalence``, ``make tile-equivalence-placed``, both in CI), and sign-off proves
the final netlist equal to the synthesized one in full, so the chain from RTL to the routed
tile is proved. At the top every output and register is proved.

The project's four-state reset run (``make check-reset4``) found no unknown control output and only mid-scale code words after
both resets, on the RTL and on the routed netlists. The scan shift run (``make check-scan``)
flushed all 41 chains of the routed top, 31,217 flops, with no fault.

Scan tie-offs
-------------

The RTL ties every ``scan_out`` bit low (plan, Clocks, gating and test). After placement the
chain stitch connects each output's port buffer to the last flop of its chain instead, and
removes the tie cell once it drives nothing else. The tie-off check (``make check-scan-tied``, in CI) simulates the top's RTL from two
seeds, first for 50 dac cycles with unknown inputs and then for 2,000 with random ones, both
resets and ``scan_en`` included. All 41 bits must read 0 just before every dac edge and at every
change, so the check reads the tiles' tie-offs through top chains 0 to 31 and the top's own
through chains 32 to 40. The sign-off testbench can't hold this, because it also runs on the
final netlists, where ``scan_out`` follows the chains.

.. list-table:: Runs of the tie-off check
   :header-rows: 1

   * - design
     - result
   * - RTL
     - both seeds pass, 4,099 samples each
   * - synthesized netlists of both levels, before stitching
     - both seeds pass (``SCAN_TIED_DESIGN`` names the netlists)
   * - RTL with the tile's tie-off edited to ``4'b0001``
     - both seeds fail, with ``scan_out`` bits 0, 4, 8 and so on to 28 at 1 in every sample

That edit changes no port of the laid-out block, because the stitch disconnects the tie cell
from the port buffer whatever its value. We read this in the stitch script but did not lay out the edited RTL.

Configuration lock in release 1.5
---------------------------------

The lock's tests live in the patches of ``eco/config_lock``, which ``make cl-source`` applies to
a copy of the sources, so ``tb/`` stays the locked testbench. The testbench itself needs no
change: the lock's sequences are segments of three existing runs, written by the patched case
generator from the patched model, and the bench keeps its twelve runs.

.. list-table:: The lock's segments
   :header-rows: 1

   * - run
     - what it checks
   * - ``test=apb_errors``
     - LOCK reads 0 after reset with no error; a write of 0xFFFFFFFE leaves it clear, a write
       of 1 sets it and it reads back, later writes of 0 and 0xFFFFFFFE leave it set; while
       locked, writes to all four CHAN, all 15 COEF and all four WEIGHT(c) give an error and
       every register reads back unchanged; MUTE writes act; STATUS writes and 0x090 still
       give errors; COMMIT loads a change staged before the lock; while pending and locked a
       COEF write and a COMMIT are refused and a LOCK and a MUTE write are taken
   * - ``test=dac_reset``
     - locked, a dac reset in traffic and a CHAN write in the first cycle after it (refused),
       then a COMMIT reloads the locked configuration and all four channels run bit-exact
   * - ``test=apb_reset``
     - a LOCK write while a commit is pending is taken; an APB reset in traffic while locked,
       with a CHAN write as the first transfer after it (taken), then LOCK reads 0; a second
       APB reset at another phase with a LOCK read as the first transfer

All twelve runs pass on the patched RTL, in CI too (``make cl-bench``). On the 1.4 RTL the three
runs above fail and the other nine pass, which shows that the segments see the change. The
patched four-state reset check reads 0x00C and writes and reads back CHAN1 after reset, with
PSLVERR judged. It passes on the ECO's routed netlist with the tile's (``make cl-reset4``) and
fails on a netlist edited by a mapping whose LOCK ignores the APB reset, where LOCK reads X
(``make cl-reset4-fault``).

Sign-off's default draw on the patched RTL places no mutant in the lock's logic: 30 of 30 over
all modules and 19 of 20 in control logic, the survivor being ``fetch_live`` as in 1.4. Further
draws, each into a folder of its own
(``signoff run signoff/denc_top_config_lock.toml --only mutants --seed N``):

.. list-table:: Draws of the ECO configuration's mutants
   :header-rows: 1

   * - seed
     - in the lock's logic
     - caught
     - survivor
   * - 1
     - none
     - 29 of 30, 20 of 20
     - an SRAM read enable stuck at 1, which changes no output (as at seed 2 of 1.4)
   * - 2
     - ``select_lock`` inverted, caught
     - 29 of 30, 20 of 20
     - an SRAM read enable stuck at 1, as above
   * - 3
     - ``select_lock`` inverted, caught
     - 30 of 30, 20 of 20
     - none
   * - 4
     - three, all caught: the enable of ``u_lock_gate`` stuck at 0, ``select_staged & lock``
       stuck at 1 in the refusal, and ``lock`` inverted
     - 30 of 30, 20 of 20
     - none

``tests/lock_mutants.sh`` (``make cl-mutants``) edits the lock's logic of the patched RTL one
change at a time: LOCK never set, set by bit 1, set by any write, cleared by a write of 0, each
refusal missing (CHAN, COEF, WEIGHT), a refusal only while pending, refusals of MUTE and COMMIT,
read bit 0 missing, 0x00C still an error and the reset term missing, 17 in all. The bench
catches all 17. It fails when a mutant survives, as a run with a comment-only edit showed. The
missing reset term and a LOCK write refused while pending are each caught by one run alone
(``test=apb_reset``), as are the COEF and WEIGHT refusals and the two wrong set conditions
(``test=apb_errors``).

Coverage and mutants
--------------------

The sign-off command's coverage run reached 100% of lines (222 of 222) and of branches (90 of
90), in the whole sign-off runs in ``make signoff`` from a clean clone of release 1.0 (commit
2d0d50f).

In release 1.4 sign-off's mutant draw runs over the whole RTL with the weight logic in it. The
default draw of the top caught 30 of 30 mutants over all modules and 19 of 20 in control logic,
the survivor being the known ``fetch_live`` below, but it placed no mutant in the weight logic.
We therefore ran the top's mutants check twice more, each into a folder of its own
(``signoff run signoff/denc_top.toml --only mutants --seed N``):

.. list-table:: Further draws of the top's mutants, release 1.4
   :header-rows: 1

   * - seed
     - in the weight logic
     - caught
     - survivor and answer
   * - 2
     - none
     - 29 of 30, 20 of 20
     - an SRAM's read enable stuck at 1. The feeder then reads the SRAM at D = 0 too, and the
       read register takes the bypass word there, so no output changes. No test can catch it.
   * - 3
     - two, ``write`` stuck at 0 in the enable of ``chan_weight[3]``'s gate and
       ``select_weight[3]`` stuck at 0, both caught
     - 29 of 30, 20 of 20; with the better test 30 of 30, 20 of 20
     - ``result[17]`` stuck at 0 in the positive saturation test of a tile lane. No case had a
       lane sum between 2^17 and 2^17 + 2^13, where only that bit shows the overflow. The
       saturation case now ends with every coefficient of NRZ at 460 and the samples held at
       +32767 and then -32768, so every lane's sum lies just past each limit, and the rerun
       of seed 3 catches it.

The figures below are those of the RTL up to release 1.2 unless they name 1.4.

Top
~~~

The mutant run at the top, in the same whole sign-off, caught 30 of 30 mutants over all modules
and 19 of 20 in control logic. The command set one more aside by its own rule and drew another
in its place: the tile's datapath gate enable with the reset term inverted. It only keeps the
datapath clock running while unmuted, or stopped in a muted reset. The datapath has no reset,
and every word in it is held after either case, so only power changes.

The survivor is ``fetch_live`` of a feeder kept through the restart edge, that is the feeder's
``clear`` stuck at 0 as the condition of its reset. By the trace below it changes no output of
the top, so no test can catch it. Half of the proof is done and the other half is undecided,
so it stays a survivor. The trace from a restart at edge r:

- The mutant loads ``fetch_live`` from the fill count before the clear, so after a running
  channel it is 1 instead of 0. At r+1 the read register takes one word from before the
  restart (the cleared bypass register at D = 0, a buffer entry at D >= 1) and ``read_live``
  marks it live. ``fetch_live`` then loads from the cleared count, so the next word is dead
  in both designs.
- The stale word reaches the window register at r+3 and the tile's input register at r+4,
  where ``ctl_hold`` is low for that one edge. ``ctl_hold`` was high at r+3, so every hold flag
  in the tile is already set and the encoder and code registers load mid-scale through
  ``hold11`` and ``hold15``. It is high again at r+5, where ``hold7`` sets the stale word's
  flag, so its encoder register loads mid-scale at stage 12.
- Its samples reach only the window loaded at r+4, through the lookahead's tail, and that
  window is dead in both designs. W0's window takes its tail from a dead word.

We split the proof in two parts, each run with Yosys and ABC by ``tests/mutant_proof.py``
(``python3 tests/mutant_proof.py channel fetch_live_clear``, and likewise for the other rows
below). In both, a register behind a clock gate takes the gate's enable instead, which gives the
same edges because the gate latches its enable while the clock is low. ``scan_en`` is held at
0, every register starts at zero and the resets are free inputs.

.. list-table:: Proofs of the top's survivor, and the same checks on a bad input
   :header-rows: 1

   * - check
     - what it shows
     - result
   * - ``channel fetch_live_clear``
     - The channel slice against its mutant, with the SRAM read data a free input that both
       share. Every output but the two windows and ``ctl_hold`` is equal at every edge. A
       window differs only where both slices hold it, ``ctl_hold`` differs only where the
       unmutated slice holds and both hold at the edges before and after, and a new mode is
       followed by a hold in both.
     - proved, 25 s
   * - ``tile as_built``
     - Two tiles whose inputs differ only as the first check allows, and change mode only as
       it allows, with the same partner codes. ``code_out``, ``xe_code_out`` and
       ``xw_code_out`` are equal at every edge.
     - undecided
   * - ``channel read_word_live``
     - The first check on a feeder whose read register no longer zeroes dead words, which the
       first live window then shows.
     - fails at frame 10
   * - ``tile hold_late``
     - The second check on a tile whose ``ctl_hold`` no longer sets the flags of the words
       already in it.
     - fails at frame 2

In the tile part each multiplier, adder and subtracter of the second copy whose result is a
named signal takes its twin's result where their operands match and a free value elsewhere, and
the twin's result is free as well. That admits every behaviour of the real arithmetic, so a
proof there holds for the tile. It cut the check from 157,269 to 64,097 AND nodes over 6,396
registers, but ABC's ``dprove`` ended undecided after 500 s, and a further run of ``&scorr``
with ``pdr`` on the same model was stopped at frame 6 after 13 minutes. On the exact arithmetic
the two had run 11 and 8 minutes with no verdict. The induction needs the hold flags tied to
every register in which the copies differ, including the lane 2 and 3 registers kept outside
NRZ, which no engine found. Until this part is proved, the top's survivor rests on the channel
part and the trace above. No make target runs the script, because the tile part does not finish.

Once both parts pass, they join as follows. No SRAM input depends on ``fetch_live``, so the cut
covers every SRAM content. The tiles' outputs are registers, so the partner codes that the two
tiles of a channel exchange agree at an edge when the outputs agreed before it, and by induction
over the edges both tiles agree at every edge. Other channels take nothing from a feeder, and
the register file reads only ``cfg_valid``, which the first check compares.

The rule on modes is needed. Lanes 2 and 3 keep their results behind their gate outside NRZ,
and the tile alone lets them reach a driven word (below). At the top a new mode reaches the
tiles one edge before ``ctl_hold``, so old results reach only the mode stage register at that
edge, and the encoder register loads mid-scale over them at the next.

Tile
~~~~

The mutant run at the tile level draws from the tile's RTL and runs three benches: the top's,
with the tile in place, and the tile's own two (below). With the mode changes of the random
bench's ``test=mutes`` it caught 30 of 30 mutants over all modules and 20 of 20 in control
logic, one more being proved equivalent by the command.

.. list-table:: Tile control mutants that the top's testbench does not catch
   :header-rows: 1

   * - mutant
     - caught by
   * - lane 2 and 3 gate enable, ``ctl_mute`` stuck at 0 in ``~ctl_mute``
     - ``denc_tile_tb``, ``test=mutes +odd=0``
   * - lane 2 and 3 gate enable stuck at 1
     - ``denc_tile_tb``, ``test=mutes +odd=0``
   * - reset term of the code register's mid-scale select stuck at 0
     - ``tile_unit_tb``, ``test=reset``
   * - ``hold15`` term of the same select stuck at 0
     - ``tile_unit_tb``, ``test=exchange``
   * - datapath gate enable stuck at 1
     - ``tile_unit_tb``, ``test=mute``

The two lane mutants show only after a mode change with no hold. Lanes 2 and 3 keep their
pre-add, product and sum registers behind their own gate while the tile is not in NRZ. When
the mode returns to NRZ, the next three words at the mode stage take their lane 2 and 3 results
from the words that were in those registers when the gate closed, and with no hold they are
driven. With the enable stuck at 1 the lanes run on zero operands in the half-rate modes, so
those results are 0. With ``ctl_mute`` stuck at 0 the lanes keep running while muted in NRZ, so
a change to a half-rate mode under the mute leaves results of the last word before it.

With the top's testbench alone, the only one that counts at a release, the tile reads 15 of 20
in control logic, against the bar of 14. None of the five above can reach the top's ports:

- The lane mutants. At the top a mode changes only at a load, which restarts a running channel,
  and old lane results are masked as the rule on modes above says. What the lanes move while
  muted belongs to words whose flags the mute has set.
- The reset term. The top mutes a channel one edge before its tiles see the reset, so
  ``ctl_mute`` already selects mid-scale there.
- The ``hold15`` term. Without it a held word's code differs from mid-scale only in the
  correction of the even tile's phase 0, and only where the word before it was live. At the
  top ``ctl_hold`` and ``ctl_mute`` set the flags of every word in the tile at once, so only the
  oldest held word follows a live one, and its code loads while one of them is still high.
- The datapath gate held open. The encoder register then keeps loading while muted, which shows
  on ``xe_code_out`` and ``xw_code_out``. At the top the partner tile is muted too, so no code
  changes.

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
expects it to be ignored. ``scan_out`` is not checked here, since the tie-off check reads it
at the top (Scan tie-offs), and mode 3 is never driven.

The random bench (``denc_tile_tb``) carries its reference in SystemVerilog and draws its
stimulus from a seeded generator of its own, so every simulator sees the same cycles. It
changes the configuration only on an edge followed by one with ``ctl_hold``, ``ctl_mute`` or
reset active, and drives the partner inputs with thermometer codes only. In ``test=mutes`` it
also changes the mode alone with no hold, which the top never does. The reference therefore
keeps lanes 2 and 3 on stages of their own that move only on the edges their gate passes,
multiplies with the coefficients the tile registered at the edge before, and forms the phases
at the mode stage with the mode of that edge. A ``test=mutes`` run fails if no mode change
gave a word in the tile the lane 2 and 3 results of another word.

.. list-table:: Runs, each on an even and an odd tile, all ending BENCH PASS
   :header-rows: 1

   * - run
     - what it covers
   * - ``test=traffic``
     - random samples, coefficients and weights in the three modes
   * - ``test=holds``
     - restarts and ``ctl_hold`` patterns
   * - ``test=mutes``
     - mute and unmute in traffic, mode changes with no hold
   * - ``test=resets``
     - reset in traffic, with and without mute
   * - ``test=saturation``
     - full-scale samples and coefficients

Apart from the mode changes of ``test=mutes``, neither bench lets a configuration change reach
a word that is then driven. At a load the channel does let two such codes through (edges L and
L+1 in the plan's timing of events), and the top's testbench checks those against the model in
``test=modes``. Both benches expect ``xe_code_out`` and ``xw_code_out`` to hold still while
muted, because the plan's clock-gate table stops the tile's datapath then. Both end a run with a
mismatch in BENCH FAIL, and the mutant runs above show each of them failing.

Per-channel weights
-------------------

Release 1.3 gives each channel its own glitch weights. WEIGHT(c) at 0x080 + 4c holds w_rise
in [7:0] and w_fall in [15:8] of channel c and is staged like the other configuration
registers. Each channel takes its own pair at COMMIT and compares it in its change term, so a
commit that changes WEIGHT(c) alone restarts channel c alone. In release 1.3 the change stood as
patches on release 1.2, and everything below ran on the patched copy that ``make cw-source``
built at that time. Since release 1.4 the model, the cases and the testbench of the sources are
those of the patched copy.

Model and cases
~~~~~~~~~~~~~~~

The reference model keeps one pair per channel in the staged and the shadow configuration. It
decodes 0x080 to 0x08C, still refuses 0x090, and uses a channel's own pair in its change term
and in its codes. Its unit tests add the decode and readback of the four registers, their
refusal while a commit is pending, a step input on four channels with four pairs, a commit of
one channel's pair that restarts that channel only, and a commit of an unchanged pair that
restarts none.

Every case of 1.2 now writes its one pair into all four WEIGHT registers, so each channel runs
on the weights it had in 1.2. Each set of three extra writes delays what follows it by 60
edges, and the cases grow by 60 to 120 edges. The power workloads keep their steady
windows, only later: full load 287 to 949 (663 edges), partial 287 to 669 (383) and idle 285 to
589 (305), with the same channels live in NRZ as before by the power check's replay.

Bit 3 of the flag field of a case's dac lines is new and marks a watched window (below). The
case generator writes two new cases.

.. list-table:: New runs, both ending BENCH PASS
   :header-rows: 1

   * - run
     - dac cycles
     - what it covers
   * - ``test=workload_weights``
     - 950
     - the full load of ``test=workload`` with a pair of its own in each channel: (6, 5),
       (17, 44), (72, 9) and (160, 230) as (rise, fall), so that no byte repeats
   * - ``test=weights``
     - 2,726
     - channels in NRZ at D = 4 and 2, mix at D = 3 and doubled at D = 1, each with its own pair
       and every staged register nonzero, then three parts in turn: restarts by weight, register
       access, resets

The power check reports ``test=workload_weights`` beside the full load (integration notes,
Power).

Testbench
~~~~~~~~~

The testbench still compares every code word at every edge and every APB response against the
case. On top of that it follows its own accepted writes to WEIGHT(c), CHAN, COEF and COMMIT,
and at each accepted COMMIT notes which channels' pairs differ from those of the commit before.
A CHAN or COEF write, an APB reset or a dac reset makes the next commit more than a change of
weights. Within a watched window it requires that:

- no channel is muted,
- exactly one commit lands in the window, and it changes weights alone,
- each channel whose pair changed passes through mid-scale in exactly one run of edges,
- every other channel drives a code other than mid-scale on at least one phase at every edge.

This rule comes from the register map alone, so the model cannot share a mistake with it. The
bench fails ``test=weights`` if the case holds no watched window.

The sign-off command allows twelve bench runs and 1.2 uses ten, so the restart, register and
reset tests share ``test=weights``. A mismatch names its edge, and the edge gives the part.

.. list-table:: What each test checks
   :header-rows: 1

   * - test
     - run
     - what it checks
   * - own weights per channel
     - ``test=workload_weights``, ``test=weights``
     - every code of four live channels with four pairs, bit-exact, in sustained random traffic
       and in all three modes
   * - restart by weight
     - ``test=weights``, first part
     - five watched commits, each of one channel's pair: channel 2 both fields, channel 0 rise
       only, channel 3 fall only, channel 1 rewritten unchanged (no restart anywhere) and
       channel 1 both fields. The watched rule above holds, and the codes are bit-exact
   * - register access
     - ``test=weights``, second part
     - readback of the four pairs after the commits and of four new pairs staged without one,
       and a read of every CHAN and COEF register, each holding a nonzero value. Two commits,
       each followed by two refused WEIGHT writes (channels 1 and 3, then 0 and 2) with
       PSLVERR. A read and a write of 0x090 and a write of 0x086 with PSLVERR. Readback then
       shows the staged pairs unchanged, and a last commit restarts no channel
   * - resets
     - ``test=weights``, third part
     - a dac reset alone in traffic with a WEIGHT(2) write in the first cycle after its
       release, readback, STATUS, and a commit that loads the staged pairs again. An APB reset
       alone in traffic with a WEIGHT(1) write in the first APB cycle after its release, which
       waits for PREADY. Reads of all four (0 but channel 1), the channels unmuted on the pairs
       they loaded before the reset, then a commit of four new pairs

Results
~~~~~~~

All figures are from release 1.3, commit 30b7198 with the patches of the change applied by
``make cw-source``, in a clean clone.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - model
     - ``python3 -m unittest test_model`` in the copy's ``model``
     - 26 tests pass
   * - cases
     - ``python3 model/cases.py OUT`` and ``model/tile_vectors.py OUT`` in the copy, then
       ``diff -rq OUT tests/cases``
     - no difference
   * - bench
     - ``signoff run signoff/denc_top_channel_weights.toml --only lock,design,bench,coverage``
     - 12 of 12 runs pass, 0.51 s of simulation; 32 codes a cycle, latency 16
   * - coverage
     - the same run
     - lines 229 of 229, branches 92 of 92
   * - mutants
     - ``signoff run signoff/denc_top_channel_weights.toml --only mutants -j 4``
     - 30 of 30 over all modules, 19 of 20 in control logic
   * - mutants, second draw
     - the same with ``--seed 2``
     - 29 of 30 over all modules, 20 of 20 in control logic

The default draw is the draw of 1.2, mutant for mutant, since the draw follows each
expression's text. None of its 51 mutants lies in the new logic. The survivor is the known
``fetch_live`` of a feeder (Coverage and mutants, Top), and one control mutant was set aside by
rule and redrawn, as in 1.2.

The second draw has no mutant in the new logic either. Its survivor over all modules is the
read enable of channel 2's east SRAM stuck at 1. The feeder reads the buffer only at D > 0 and
takes the bypass register at D = 0, so the mutant adds reads at D = 0 whose data no output
uses. That is a class the command sets aside by rule, but its analysis did not finish, so the
mutant is left as a survivor. No test can catch it.

In a first run of this draw, on an earlier ``test=weights``, the gate enable of ``coef[11]``
(COEF(2, 1)) with ``write`` inverted survived. That register then loads the bus data while its
address is on the bus without an accepted write, and since the bench drives a write's data
from its setup phase on, the value written still arrives. No run read COEF(2, 1) while it held
a nonzero value. ``test=weights`` now sets every staged register nonzero and reads each one
back, and the second draw in the table above catches the mutant there.

Hand mutants
~~~~~~~~~~~~

For release 1.3 neither draw reached the new logic, so we made thirteen mutants by hand, each a
one-line edit of the patched RTL in a scratch copy. Ten lie in the new logic, two in the
channel's change term and one is of the kind above. We ran the whole bench on each, and every
one was caught. A script of the project (``tests/weight_mutants.sh``, ``make cw-mutants``) reran
the twelve of the change in every ``make signoff`` of 1.3.

The hand mutants are retired with release 1.4, and so is the script. The weight logic is now part
of the RTL that sign-off's mutant draw covers, and that draw stands for it.

.. list-table::
   :header-rows: 1

   * - mutant
     - failing runs
   * - ``select_weight[1]`` stuck at 0
     - all twelve
   * - ``select_weight`` of channel 3 decoding 0x094
     - all twelve
   * - ``select_staged`` taking ``select_weight[0]`` alone
     - all twelve
   * - the pending refusal without ``select_weight[3]``
     - ``test=weights``
   * - no APB reset of ``chan_weight[2]``
     - ``test=apb_reset``, ``test=weights``
   * - ``chan_weight[3]`` with rise and fall swapped on write
     - nine, with both workloads
   * - the read mux taking w_fall from channel 0 for every channel
     - ``test=weights``
   * - every channel taking channel 0's w_rise (the 1.2 wiring)
     - ``test=workload_weights``, ``test=weights``
   * - channel 1 taking channel 2's w_fall
     - ``test=workload_weights``, ``test=weights``
   * - ``change`` without the weights
     - ``test=weights``
   * - ``change`` stuck at 1
     - ``test=modes``, ``test=apb_reset``, ``test=apb_errors``, ``test=weights``
   * - the gate enable of ``chan_weight[2]`` with ``write`` inverted
     - ``test=weights``
   * - the gate enable of ``coef[11]`` with ``write`` inverted
     - ``test=weights``

The bit-exact comparison stops a run after eight mismatches, before the watched rule is
judged. Run again with ``+max_errors`` raised, the two ``change`` mutants also failed the
watched rule on its own: with ``change`` stuck at 1, channel 0 drove mid-scale for 19 edges in
the first window, and without the weights, channel 2 passed through no mid-scale at all.

Open items
~~~~~~~~~~

- Sign-off's default mutant draw places no mutant in the weight logic; the draw at seed 3
  reaches it (Coverage and mutants).
- The watched rule sees a restart only as mid-scale on all eight phases of a channel. A
  restart of another channel that never reaches mid-scale would show only in the bit-exact
  comparison.
- The bench's own record of the loaded weights does not follow a commit that meets a dac
  reset, so a window after a reset would fail as not a weights-only commit. No case has one.
