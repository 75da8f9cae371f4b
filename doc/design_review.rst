Design review
=============

The plan was reviewed before design work by readers who had no part in it, working concrete
cases through it by hand. A second reading of the plan and the requirements added R10 and
R11. Each finding below has its failing case, the fix taken into the design plan, and the test
or run that covers it. The state column says what has been run, on the RTL frozen at commit bcdae81 and the
layouts of commit 555397c.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - The kit's simulation model of ``fakeregfile_128x64`` has one address and ORs each
       write into the old word. At D = 5, word 3 (lane 0 = 256) and word 131 (lane 0 = 512)
       land in one entry, the read gives 768 and the binary field 192 instead of 128. Every
       D >= 1 fails from cycle 129.
     - high
     - Own two-port model with the Liberty's pins: an overwriting write port with
       ``wmask_in``, a synchronous read port, X on a read of the entry being written. The
       kit's model is never used.
     - ``test=delays`` (D = 0, 1, 2, 5, 126, 127 past the wrap, three modes) on RTL and
       netlists; the model's own check of the D = 5 case
     - passes on RTL and, through the sign-off gate simulation, on the synthesized and final netlists of both levels
   * - R2
     - With the code registers behind the mute gate, a mute at edge k closes the gate from
       k+1 and the last live code stays on the outputs. After reset no gated flop sees its
       synchronous reset, so an all-ones start keeps ``code_out`` at all ones.
     - high
     - The code registers have their own gate, open while unmuted, on the first muted edge,
       in reset and when the hold changes. Every gate enable is forced open in reset.
       Configuration registers are gated by their write and load enables.
     - ``test=mute`` (mid-scale from the next edge); gate-level runs from random and all-ones
       starts; the four-state reset simulation; the gated-flop share
     - passes: mute run on RTL and netlists from random and all-ones starts, four-state reset run on RTL and routed netlists, 99.7% (tile) and 98.8% (top) of flops gated
   * - R3
     - A write in the first APB cycle after ``apb_rst_n`` rises completed with PREADY = 1 while
       the internal reset was still asserted, and was lost.
     - high
     - PREADY is low while the internal APB reset is asserted. The same rule holds for
       ``smp_valid`` after the dac reset.
     - ``test=apb_reset`` and ``test=dac_reset``: an access and a sample word in the first
       cycle after each reset ends
     - passes on RTL and netlists
   * - R4
     - After unmute, the word left in the gated input register was written as the first word
       of the new stream and driven after the hold. At D = 1 it corrupted the taps of the
       first new word.
     - high
     - At the restart edge the input, bypass, read, lookahead and window registers load zeros
       and the fill count starts again. Every word captured at or before the restart is dead.
     - ``test=mute`` and ``test=modes``: restarts at D = 0, 1, 2 and 127, bit-exact against the
       model
     - passes on RTL and netlists
   * - R5
     - The odd tile's lane-0 count across the tile boundary took 860 to 1,130 ps against about
       910 ps available at SS.
     - high
     - The crossing stage holds the AND terms and the first carry-save levels; the counts
       complete in the next stage and the weighting in the one after.
     - placed and routed timing of the ``xw_code_in`` paths at SS; flat timing across a tile
       pair
     - passes: flat timing with eight routed tiles, exchange setup +323 ps at SS, hold +92 ps at FF
   * - R6
     - On a macro clock tree near the root, the SRAM's earliest read data (196 ps) reached read
       registers clocked 250 to 300 ps later, failing hold on 512 read bits at SS.
     - high
     - The SRAM clock pins hang on the feeder's register branch at leaf latency. The SRAM is
       derated by 10% and its hold is timed at SS and FF.
     - top timing of the SRAM write and read paths at SS and FF
     - passes: routed top at FF, SRAM write hold +13.2 ps, read address +16.5 ps, read data +192.6 ps; setup at SS +204 ps or more
   * - R7
     - An APB reset 2 ns after an accepted COMMIT could not stop the load, while the register
       file then read back defaults.
     - medium
     - An accepted COMMIT always loads while the dac domain runs. An APB reset leaves the
       loaded set in place, mutes every channel and sets STATUS.STALE until the next commit.
     - ``test=apb_reset``: an APB reset right after a COMMIT in traffic
     - passes on RTL and netlists
   * - R8
     - NRZ, D = 0, c0 = 1.0, w_rise = 255, w_fall = 0, constant input 30000 (level 61): the
       first live phase 0 was compared with the held word's level 61 and got corr = 0, while
       D = 1 gave 31.
     - medium
     - A sample driven as mid-scale counts as the mid-scale code for the next one. The
       encoder registers of a held word load mid-scale.
     - ``test=mute``: that stream at D = 0 and D = 1, expecting corr = 31
     - passes on RTL and netlists
   * - R9
     - The SRAM Liberty's clock energy (about 5.4 mW at 1 GHz) plus the 3 mW that sign-off
       adds gave about 68 mW of SRAM load for static IR.
     - medium
     - A run-time copy of the SRAM view without power groups, made by a committed script, so
       3 mW per SRAM is its whole load. A macro grid joins each SRAM pair to the top mesh.
     - the top's ``ir`` check, with the SRAM named in its report
     - passes: the top's ``ir`` check with the run-time SRAM view, VDD 1.84% and VSS 1.39%
       against 2%
   * - R10
     - Resets are asserted asynchronously into registers with synchronous resets and into
       clock-gate enables. A COMMIT completing as ``apb_rst_n`` falls could leave the request
       set while some staged registers already hold defaults, and the dac domain would load
       that mixture. A dac reset in traffic could send part of a code word to mid-scale one
       cycle early, and an enable forced open near the clock edge could cut a runt pulse.
     - high
     - Each reset synchronizer's output passes through two more plain flops. Every synchronous
       reset and every clock-gate enable is driven from that registered reset, so assertion
       and release reach every register at the same edge.
     - ``test=dac_reset`` and ``test=apb_reset`` (reset in traffic, bit-exact); the
       ``crossings`` check of the reset scheme
     - passes: reset runs on RTL and netlists, ``crossings`` at both levels
   * - R11
     - ``ctl_hold`` as a plain level could not tell the tile which word needs the mid-scale
       predecessor. Used at the count stage it gave W1 and W2 wrong corrections; not used, W0
       was compared with the held word; delayed, it lost three live words.
     - medium
     - ``ctl_hold`` is aligned with ``feed_window`` and marks the held words. The tile carries
       a hold flag with each word, set at once on a new hold and released word by word. The
       encoder register of a held word loads mid-scale, so W0's phase 0 sees the mid-scale
       code.
     - ``test=mute`` and ``test=modes``: the first live words after each restart, bit-exact
       against the model
     - passes on RTL and netlists

Per-channel weight change
-------------------------

The plan of release 1.3 was reviewed before the ECO ran, by working concrete cases through its
ECO flow, placement and power comparison. The fixes went into the plan's section on the ECO,
which stands at the release commit 7c924e7 (the current plan sums it up in Per-channel weights
in release 1.3). The states below are those of the release 1.3 runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - E1
     - The bars on cells added and removed were to follow the patch's synthesized cones, and
       could not be met. WEIGHT(1) to WEIGHT(3) drive channel slices far from the register
       file over nets of three loads that synthesis leaves unbuffered. Such wire fails the
       320 ps slew limit and the 800 ps crossing bound, so repair adds repeaters that no cone
       holds. The 1.2 repeaters on the shared weight nets to channels 1 to 3 become dead and
       are swept. The cones of ``apb_prdata`` and ``apb_pslverr`` change function and need
       repair again after routing. A repair that moves or resizes a start cell breaks
       0 cells moved and the frozen placement.
     - high
     - Cells removed are counted from the 1.2 database's old cones, their repair buffers
       included. Cells added are the cones' cells plus a counted allowance for repeaters and
       repair, fixed before the ECO runs. Every repair holds the start cells.
     - the ECO's own sign-off, frozen, with its goals on these figures (run record
       "Per-channel weights ECO")
     - passes: ``frozen`` and the goals, 438 cells added against 703, 60 removed against 60, none resized or moved
   * - E2
     - Placing every copied cell by the register file puts 1 GHz logic far from both of its
       ends. The changed ``dac_clk`` registers include channel 3's shadow weights and its
       ``restart_q``, whose comparison now reads WEIGHT(3). A copied D-gate or comparator
       at the register file turns register-to-register paths of ``chan[3]`` into long wires
       in a cycle of 970 ps. When the top was first placed with channel regions, the staged
       set to channel 3's ``restart_q`` took 1,240 ps against 800 before repair (run record
       "Top floorplan and placement", Channel regions).
     - high
     - The channels keep their own 1.2 gates and only their staged inputs are reconnected,
       so the new wiring is the ``apb_clk`` to ``dac_clk`` nets of the staged weights. A
       ``dac_clk`` gate that must be replaced is placed at the old one's site. Each WEIGHT(c)
       group is placed from its two budgets, beside channel c's shadow registers, and not by
       region.
     - top timing at SS after the ECO of the crossing and of channel 3's restart path (run
       record "Per-channel weights ECO")
     - passes: the crossings into ``chan[3].restart_q`` +88.9 ps and ``chan[2].restart_q`` +121.9 ps of the 800 ps bound at SS
   * - E3
     - The full-load power of 1.2 comes from one weight pair (rise 6, fall 5) in every
       channel. Per-channel weights move the activity of the correction bits, and a write of
       0x080 alone would leave channels 1 to 3 at weight 0.
     - medium
     - Compare with 1.2 on a workload that writes 1.2's pair into every WEIGHT(c), and give
       the figures of the per-channel workload beside it.
     - the power check on both workloads (power report, Release 1.3)
     - passes: the top's own full load 17.13 mW against 17.10 mW, the tiles 98.35 mW as in 1.2; per-channel workload 115.53 mW beside
   * - E4
     - Budget note. The read path from ``apb_paddr`` to ``apb_prdata`` and ``apb_pslverr``
       has about 970 ps between the two APB budgets, and the read mux grows by three entries.
     - note
     - No change to the plan. The path is repaired with the rest and must close at SS.
     - the top's timing of that path after the ECO, its worst path shown in the run record
       "Per-channel weights ECO"
     - passes: ``apb_paddr[7]`` to ``apb_prdata[0]`` +70.1 ps at SS
   * - E5
     - The RTL patch alone leaves the bench on the 1.2 model and cases, which set weights only
       through 0x080. The workload case writes the pair (6, 5) there, so the patched RTL runs
       channels 1 to 3 at weight 0 where the model expects the pair. With a level step of 40 on
       channel 1 the model gives a correction of 15 and the RTL 0, and the run fails. Patching
       the model without the cases would pass with every correction of channels 1 to 3 at 0, and
       a read mux fault on 0x08C would survive.
     - high
     - The model, the case generator, the cases and the testbench change as patches with the
       RTL. Where 1.2 wrote 0x080, the cases write the same pair into every WEIGHT(c), and the
       error case writes a different pair into each, reads each back and probes 0x090.
     - the ECO's sign-off bench on the patched copy, with coverage and mutants (verification
       notes, Per-channel weights)
     - passes: 12 bench runs on the patched copy, coverage 100%, mutants 30 of 30 and 19 of 20, and 12 of 12 hand mutants of the change
   * - E6
     - E3 again in the second ratio. If the partial workload kept its single write of 0x080,
       channel 1, one of its two live channels, would run with its correction off, and the
       partial ratio would be read against a full load with every correction live.
     - medium
     - Full, partial and idle workloads all write 1.2's pair into every WEIGHT(c). The
       per-channel pairs are only reported beside them.
     - the power check on the regenerated workloads (power report, Release 1.3)
     - passes: partial 52.4% and idle 2.1%, every workload writing the pair into every WEIGHT(c)

Rows E5 and E6 came from a second review of the change's plan, made by working its cases
through the plan, the interface and the RTL patch.

Release 1.4 build
-----------------

Release 1.4 builds both levels anew, with the per-channel weights in the sources, the feeder's
new input stage, the outlines of 1.3 held fixed and spare cells in both levels. The review of
its plan found the six faults below. Their ids belong to this table, and R1 to R11 of the first
review are those above. The fixes are in the design plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - The top's outline would grow by a row, because the core was sized from the synthesized
       area. The 1.3 core of 769.99 x 115.29 um holds about 2,239 um2 of top cells at 52%, and
       the change adds about 22 um2. One more row gives a die of 89,396 um2, over the locked
       89,200 um2, and moves the north pins and SRAMs. The tile rounds to its 1,534 sites with
       about 1.4 um2 to spare.
     - high
     - Both floorplans hold the 1.3 outlines as fixed rows and sites. They report the
       utilization with and without spare cells, and fail rather than grow when it would exceed
       the plan by more than a point.
     - the floorplan stages of both levels; sign-off goals on die area
     - passes in the release run: floorplans at 57.05% and 51.97% without spare cells, 57.50%
       and 52.03% with them; die 5,209.4 and 89,187 um2
   * - R2
     - Spare flops would stop the project's own flow checks. They would fail the check of
       unconstrained endpoints at the tile's placement in CI, the chain checks fail on a scan
       flop off a chain, and a dont_touch spare flop stops the tree builder.
     - high
     - One prefix (``spare_``) for every spare cell. Spare flops are never dont_touch, and their
       clock is one that a metal fix can use without a new buffer. Every check treats the prefix
       and checks the count against the plan.
     - CI's tile placement, the chain checks, scan shift, the gated share
     - passes in the release run and in CI: the placement check counts the 16 spare flops among
       the clocked registers; chains, scan shift and gated share count the spare flops against
       the plan
   * - R3
     - The top's crossings would fail once the ECO's configuration leaves, because
       ``signoff/denc_top.toml`` lists only ``weight_rise`` and ``weight_fall`` in the qualified
       scheme.
     - high
     - The qualified crossing lists ``u_register_file.chan_weight[*].rise`` and ``.fall``,
       which cover every WEIGHT(c) under the folded names.
     - sign-off's crossings of the top
     - passes in the release run: the top's crossings, 6 of 6
   * - R4
     - An extra stage of raw input registers would break the top's power allowance. Its 512
       flops at 1.63 uW each take about 0.83 mW and their clock tree about 0.33 mW, 7% of the
       top's own 17.13 mW against an allowance of 1%.
     - high
     - The valid is registered beside the word and the masking moves behind the input
       register. The latency stays 16 cycles.
     - the bench's latency figure; the power check
     - passes in the release run: latency 16 cycles; the top's own cells 16.83 mW, 1.7% under
       1.3
   * - R5
     - The output budget fix as first worded left the layout tool's warning of a minimum
       output delay over the maximum on the scan outputs.
     - medium
     - ``scan_out`` is named with ``code_out`` and the APB outputs, and the ``-add_delay`` form
       is allowed.
     - flow, flat timing and report logs free of the warning; output hold compared with
       sign-off's
     - passes: no STA-3438 in 45 logs; output hold of every output port compared (run record
       "Output hold budgets of the top in release 1.4")
   * - R6
     - A port skew of 7.7 ps is not a target that can be reproduced. One tree gave it, and a
       rebuilt tree with 48 more APB flops can exceed it.
     - medium
     - The clock arrival of the WEIGHT(c) flops must lie within the spread of the other APB
       register groups.
     - the top's clock report after the tree
     - passes in the release run: WEIGHT(c) groups at 230.5 to 231.4 ps against 220.5 to 233.9
       ps for the other groups on the final layout at FF; on the 1.3 ECO layout WEIGHT(1) lay
       at 160.4 ps against 141.9 to 152.2 ps at SS

The review also found these sound:

- the latency with the masking moved behind the input register, 16 cycles,
- the tile's headroom for its spare cells,
- the gated share with spare flops, about 91% in the worst case if they were ungated,
- the SLVT share, the IR drop and the channel widths, which the change leaves alone,
- the time that CI takes.

Release 1.5 configuration lock
------------------------------

Release 1.5 adds LOCK at 0x00C as a metal-only ECO on the routed top of release 1.4, built from
14 spare cells of cluster ``spare_c18``. The review of its plan found the four faults M1 to M4
below, whose ids belong to this table. Rows P1 to P3 were added by the project's own review. The
fixes are in the design plan (Configuration lock in release 1.5), and the states come from the
release run (run record "Release 1.5").

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - M1
     - Opening the cluster's clock gate only on the edges that change LOCK leaves the cluster's
       second flop holding its state. The equivalence check cannot decide a register that
       holds, and an undecided point fails. The run record "Spare cells of release 1.4" shows
       such a held spare register left undecided.
     - high
     - The gate's enable stays tied high and the hold goes into the flop's D path, with the next
       state ``!apb_reset & (set | lock)`` and LOCK taken back from QN through an inverter.
       Making the second flop a clone of LOCK would also do.
     - sign-off's ``equiv`` on the ECO layout, with no point undecided
     - passes in the release run: ``equiv`` 6 of 6 items, nothing undecided; the gate ``spare_c18_00`` keeps its enable on its tie-high net
   * - M2
     - The frozen table's ``layers`` names the layers that must not change. Listing M1 to M7 and
       their vias would fail on the first wire of the fix and leave the power layers unchecked.
     - high
     - ``layers`` names M8 and M9 with the vias V7 and V8, which signal routing never uses.
       ``placement`` and ``base_layers`` in ``keep`` hold the change to metal.
     - sign-off's ``frozen`` on the ECO layout
     - passes in the release run: ``frozen`` 11 of 11 items, M8, M9, V7 and V8 and the base layers unchanged
   * - M3
     - A bound on rerouted nets equal to the fix's own nets is too low. ``nets_rerouted`` counts
       every net whose wires differ on any layer. The fix also changes the tie nets whose pins it
       frees, and detailed routing rips up neighbours. The 1.3 ECO changed the pins of 743 nets
       and rerouted 1,432.
     - medium
     - The bound is the fix's nets plus the tie nets it changes plus a stated allowance for
       rip-up, derived before the ECO runs. That gives 53.
     - sign-off's goals, and the run record's comparison of the figure with the mapping's net
       list
     - passes in the release run after one failed route: ``nets_rerouted`` 27 against the bound of 53, exactly the mapping's touched nets. The first route gave 90, because the router moved 69 untouched nets; the route now holds the neighbouring nets (run record "Configuration lock ECO")
   * - M4
     - The four-state reset check cannot see LOCK. It reads a fixed list of addresses without
       0x00C and writes nothing. A mapping that leaves the APB reset out of LOCK's next state
       leaves LOCK unknown after reset, and the check still passes.
     - high
     - The ECO's patch of the check reads 0x00C and writes one CHAN register after reset, with
       PSLVERR judged, and the check runs on the ECO netlist. It must be seen to fail once on a
       mapping without the reset term.
     - the four-state check on the ECO layout
     - passes in the release run: on the ECO netlist LOCK reads 0 after reset and the CHAN1 write gives no error; on the mapping without the reset term LOCK reads X and the check fails
   * - P1
     - Once 0x00C counts as mapped, the 1.4 read logic of bit 0 is no longer 0 there. The
       mapping's own check failed on the first table with one differing point,
       ``apb_prdata[0]`` at 0x00C with LOCK at 0.
     - high
     - The 1.4 read select and error logic are left with 0x00C unmapped, so the read logic of
       bit 0 stays 0 there, and the spare AO221 adds LOCK on a read of 0x00C. Leaving the read
       select alone also saves every read path the OR2's 50 ps at SS.
     - the mapping's own check; sign-off's ``equiv``
     - passes: the mapping's check finds no differing point of 12,556, and sign-off's ``equiv`` passes
   * - P2
     - The tile and its views, the top's LEF and its pins must stay those of 1.4, which
       integration already holds.
     - medium
     - No cell is added, moved or resized, and only signal wires change.
     - sign-off's ``frozen`` (``pins``, ``pin_order``, ``outline``); the hand-off's comparison of
       the LEF with 1.4's
     - passes in the release run: ``frozen`` (pins, pin order, outline) and both hand-off LEFs equal to 1.4's
   * - P3
     - The spare flop that becomes LOCK must stay on its chain with its scan enable, or the
       chain breaks and the lock goes untested.
     - medium
     - The fix moves only the flop's D. Its SI, SE and QN keep their chain nets.
     - the scan shift check on the ECO layout, 41 of 41 chains
     - passes in the release run: scan shift through 41 of 41 chains with the LOCK flop on chain 40

The review also found these sound:

- the lock's function across an APB reset alone, across a dac reset while locked followed by a
  COMMIT, for a staged write while both locked and pending, and for a write of 0,
- the spare flop's polarity, with QN alone,
- the LOCK flop staying on chain 40 with its scan enable,
- the project's spare counts by prefix and master, which taking cells into use leaves unchanged,
- the frozen clock tree, with the gate's enable unchanged,
- the APB read path, +247.7 ps at SS in 1.4, with a spare cluster about 10 um from the APB logic,
- hold at FF on the APB paths,
- the crossings, which gain no signal,
- the power of the spare cells.

Release 2.0 speed grade
-----------------------

Release 2.0 runs ``dac_clk`` at 1.25 GHz as a new build of both levels from re-pipelined
sources. The review of its plan, which recomputed the budgets at 0.8 ns, found the fault S1
below. Rows G1 to G6 are the grade's own findings from its runs. The ids belong to this
table, and the fixes are in the design plan (Speed grade 1.25 GHz). The states of S1 to G4 come from the first full pass at 0.8 ns (run record "First full pass
at 0.8 ns"), and those of G5 and G6 from the run record "Commit across a dac reset".

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - S1
     - The tile's outline and the power rise were derived too small. The plan added the new
       cells' area to the 1.5 core (5,210 + 445 = 5,655 um2) instead of dividing it by 0.57. At
       15% more cell area the core is 2,970 x 1.15 / 0.57 = 5,991 um2, so the planned
       90 x 64 um outline would sit at 59.3% and fail the utilization check at the first
       placement. The added stages come to about 2,100 flops a tile, about 21% more cell area,
       a core near 6,300 um2 (94 x 67 um) and a row near 820 um. The same count puts the
       full-load power rise near 40 to 45%, not 35%, and the top's drop near 2.3% of VDD
       against its 2%.
     - high
     - The tile's floorplan derives the outline from the netlist at 57% and 1.4:1 in whole
       sites and rows, and the top's height follows from its tiles, SRAMs and cells at 52%,
       until the RTL freeze. The top's M8 and M9 straps go from pitches of 10.8 and 43.2 um to
       7.2 and 21.6 um, to cut its drop by at least 15%. The tile's grid is checked against its
       1% at the first full pass.
     - the floorplan check at the first 0.8 ns placement; sign-off's ``ir`` of both levels and
       the project's IR-sum check at the first full pass
     - open: the floorplan check passes at the first 0.8 ns placement, 57.00% with spare cells
       against the planned 57%, core 94.5 x 67.5 um against the estimate of 94 x 67 um. At the
       first full pass the tile's drop is 0.82% against its 1%. The top's drop is not judged
       (G2), so the IR-sum check fails, and the full-load power rose 62% (G4)
   * - G1
     - The locked tile testbench ``denc_tile_tb`` holds a reference of the 1.5 tile's sixteen
       stages, with the code register after hold flag 15 and the exchange taken from the
       stage-11 word. It fails on the 19-stage tile (``traffic odd=0``: MISMATCH edge 18
       exchange). The tile's mutants check runs that bench with no mutant first, so it stops
       before it draws any mutant.
     - high
     - The locked bench is not changed. ``tile_unit_tb`` takes its vectors from a 19-stage
       model of the tile (``model/tile_vectors.py``), and the top bench checks the tile at
       latency 19. The failing bench and the stopped mutants check are listed in
       ``signoff/pending`` under the tile's coverage and mutants, and the tile's logic is
       mutated only through the top's mutants run.
     - ``tile_unit_tb`` and the top bench, every run; sign-off's coverage and mutants of the
       tile
     - open: ``denc_tile_tb`` fails and the tile's mutants are not judged. ``tile_unit_tb``
       passes every run with the 19-stage vectors, and the top bench every run at latency 19
   * - G2
     - The bench clocks ``apb_clk`` at ten ``dac_clk`` periods. At ``+period_ns=0.8`` that is
       8 ns, not the 10 ns of the specification.
     - medium
     - ``test=apb_errors`` carries ``+period_ns=1.0``, so that ``apb_clk`` runs at 10 ns. The
       power workloads run at 0.8 ns, with ``apb_clk`` at 125 MHz in the simulation.
     - the APB error run; the power report of the first full pass
     - open: the APB error run passes at ``+period_ns=1.0``. Sign-off's power check allows no
       clock faster than the SDC's, so at the first full pass it judged neither the top's
       power nor its drop (``signoff/pending``). The project's power runs at 0.8 ns stand in
       for the power, and nothing stands in for the top's drop. The faster ``apb_clk`` adds at
       most 0.25 mW to them (0.14% of full load), since the APB is idle over the windows
   * - G3
     - Trial synthesis of the tile at 0.8 ns put the worst path on unestimated wires at
       ``dac_rst_n`` into the code register, through the hold select ahead of the six-bit
       decode (-113.3 ps; -150.5 ps on the 1.5 RTL). The select fans out to all 308 code bits
       behind a 300 ps input budget.
     - high
     - The hold selects after the decode, between the decoded word and the mid-scale code at
       the register's inputs, so that the reset and control ports reach the code register
       through one gate and the hold's buffer tree (commit 981727d).
     - placed timing of the tile at SS at 0.8 ns, from ``dac_rst_n`` and ``ctl_*`` into the
       code register; ``tile_unit_tb`` for the function
     - closed: ``tile_unit_tb`` passes every run, and at the first full pass sign-off reads
       ``dac_rst_n`` into ``code_q[295]`` at +89.1 ps, against +29.1 ps for the tile's worst
       path
   * - G4
     - The plan put the rise of full-load power near 40 to 45%. At the first full pass the
       cells draw 187.79 mW over the full-load window against 115.67 mW at 1.0 GHz (+62%).
       The clock gives 25%, and the tile's registers rose from 3,293 to 4,720.
     - medium
     - No change yet. Closure looks for registers that need not switch in every cycle of full
       load, and the power ratios stay within their limits (idle 2.1%, two of four 52.3%).
     - ``make check-power-ratios`` at ``+period_ns=0.8``
     - open

   * - G5
     - A COMMIT that is pending when ``dac_rst_n`` falls can be lost. The APB side ends the
       handshake on ``ack_sync`` alone, while the dac reset clears ``commit_ack``, the shadow set
       and ``cfg_valid``. A reset that falls after the acknowledge has reached ``ack_sync``
       leaves the set at its defaults with ``commit_req`` already low, so STATUS reads 0x0 and
       every channel stays muted. The same reset cuts ``commit_ack`` and ``cfg_valid`` to pulses
       of one to three ``dac_clk`` cycles, which the 100 MHz synchronizers catch or miss by
       where the edges fall.
     - high
     - The dac reset no longer clears the handshake (Commit). A commit that has loaded, or that
       ended fewer than 32 ``dac_clk`` edges before, is kept through the reset (``cfg_keep``),
       and one that has not loaded loads after it. LOADED comes from ``cfg_loaded``, which
       changes only as the handshake moves. The APB reset reaches the dac domain through a
       synchronizer and ends the handshake there.
     - segments of ``test=dac_reset`` and ``test=apb_reset`` that fail on the old RTL; the
       four-state reset check
     - closed: the four segments fail on the RTL of 2da2e1c and pass on the new RTL, with all
       twelve runs, coverage at 100% of lines and branches, the four-state check and sign-off's
       crossings (run record "Commit across a dac reset")
   * - G6
     - Flat timing in shift was recorded at +4,636 ps at SS, which the shift constraints cannot
       give: the APB path from ``apb_paddr`` to ``apb_prdata`` has at most 970 ps, and the
       crossings at most 640 ps.
     - medium
     - Each whole-design section of the flat report lists two paths of every path group, group
       by group, and in shift the ``dac_clk`` group comes last with thousands of ps, because its
       paths have the 10 ns period. The recorded figure matches that group's worst path, not the
       worst over every group. The sections now list their paths by slack, and the verdict line
       names the worst path of the session.
     - ``make top-flat``, shift at SS
     - closed: on the layout of the commit repair the verdict reads +109.2 ps at SS, the
       crossing from ``coef[6]`` into ``chan[2]``'s ``restart_q`` under the 640 ps bound, with the
       APB read at +193.5 ps and the ``dac_clk`` group at +4,623.7 ps (run record "Commit across
       a dac reset")

Computing rise and fall from the 6-bit levels was considered and not taken. It is exact for
thermometer codes and would save a stage, but the specification names the 63-bit transition
counts and the exchange of each channel's last code, so the counts stay as R5 of the first
review set them.

The review also found these sound:

- the period and port budgets, 770 ps after the uncertainty, 270 ps after the sample input
  delay, and 420 ps from the tile's code register to the top's pin, split 250 and 170,
- the exchange split of 200 + 60 + 510 ps, which takes the flat margin of +323 ps at 1.0 GHz to
  about +123 ps,
- the registered exchange into the even tile,
- the per-tile copies of ``ctl_*`` and their one-cycle path,
- ``feed_window`` and ``cfg_*``,
- the SRAM read path, and the read address registered a cycle early, which is exact because a
  change of D restarts the channel,
- a latency of at most 20 cycles against 22,
- the crossings, whose data is frozen while a commit is pending,
- resets and mode changes,
- the power ratios and the gated share,
- scan and hold.
