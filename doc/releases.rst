Release notes
=============

The DENC is released as a commit of the repository whose two levels, ``denc_tile`` and
``denc_top``, pass their whole sign-off from a clean clone. Releases 1.0 to 1.2 keep the function
and RTL as frozen at commit bcdae81 and the testbench of release 1.0. Release 1.3 adds the
per-channel weights as an ECO on 1.2, release 1.4 builds both levels again with the weights
in the sources, and release 1.5 adds the configuration lock as a metal-only ECO on the 1.4 top.
Every release is rebuilt the same way. We clone the repository into an empty
folder, check out the release's commit, put the specification's locked limits beside the clone
and run ``make signoff``, then ``signoff run signoff/denc_tile.toml --release`` and the same for
``denc_top``, tile first. For 1.3 the top's release run takes
``signoff/denc_top_channel_weights.toml``, and for 1.5 ``signoff/denc_top_config_lock.toml``,
the ECO's configuration at that commit.

Release 1.5
-----------

Release 1.5 is commit ed6fcb5. It was signed off with every target met. It adds LOCK at
0x00C, which once set refuses every write to CHAN, COEF and WEIGHT(c) until an APB reset
(interface description, Registers). Up to 1.4 an access to 0x00C gives an error. The change is
a metal-only functional ECO on the routed and signed-off top of release 1.4, built from 14 of
the top's spare cells in cluster ``spare_c18``. No cell is added, removed, moved or resized, and
only signal metal and vias change. The RTL, testbench and scripts of 1.4 stay frozen, ``make``
rebuilds and signs off the 1.4 databases, and the change stands as patches in
``eco/config_lock`` that make applies to a copy of the sources. The tile is that of 1.4. The
release comes from one ``make signoff`` from a clean clone of commit 2175ffe, whose every
input equals the release's, and from ``signoff run --release`` of the tile and of the ECO's
configuration in the same clone (run record "Release 1.5").

What changed:

- The register file gains LOCK: patches of the RTL, model, case generator and cases, and of the
  four-state reset check, which now reads 0x00C and writes CHAN1 after reset. The patched RTL is
  synthesized with the 1.4 script as the reference of the ECO's equivalence.
- The ECO's stages: a mapping table whose 1.4 nets are found by a query on their function, a
  simulation check of the edited netlist against the patched one, an edit that takes the spare
  pins off their ties, and a route of the 27 touched nets with every neighbouring net held
  (run record "Configuration lock ECO").
- The ECO's own sign-off configuration includes the top's locked limits, with a frozen table
  against the 1.4 top's final layout and goals of no cell changed and at most 53 nets rerouted.
- The hand-off picks each reference register on sign-off's parasitics: the top's ``dac_clk``
  register in the ``_resolved`` files now lies 0.1 ps before sign-off's mean at SS, where 1.4's
  lay 23.3 ps after it (integration notes, Hand-off files).
- The spare checks name the spare cells in use, and the cases check leaves out the lock's
  hand-written fault table.

.. csv-table::
   :header: target of 1.5, limit, 1.5, 1.4
   :delim: |

   sign-off | tile, 1.4 top and ECO SIGNOFF PASS; release for the tile and the ECO | all pass | SIGNOFF PASS, release too
   frozen | 0 cells added, removed, resized, moved; M8, M9, V7, V8 and base layers unchanged | 0, 0, 0, 0; unchanged |
   nets rerouted | at most 53 | 27 |
   outline, pins, both LEFs | those of 1.4 | equal | those of 1.3
   setup at SS, tile, top and flat | positive | +26.7, +153.7, +26.8 ps | +26.7, +176.7, +26.8 ps
   hold at FF, tile, top and flat, func and shift | at least +5 ps | +6.3, +8.7, +6.3 ps | +6.3, +8.6, +6.3 ps
   top's own cells, full-load window | at most 0.5% over 16.83 mW | 16.83 mW | 16.83 mW
   eight tiles, idle and partial | unchanged; at most 15% and 60% | 98.84 mW; 2.3% and 52.5% | 98.84 mW; 2.3% and 52.5%
   IR, tile and top (VDD, VSS), added | 3% | 0.63%, 1.56%, 1.31%, 2.19% | the same
   gated share, SLVT | at least 90%, at most 35% | 99.7% and 98.8%; 11.2% and 1.3% | the same
   scan, four-state reset | every chain; LOCK known after reset | 4 of 4, 41 of 41; pass on the ECO netlist | 4 of 4, 41 of 41; pass

What stays open at 1.5 is listed in the README. Run records: "Configuration lock ECO" and
"Release 1.5".

Release 1.4
-----------

Release 1.4 is commit f553936. It was signed off at both levels with every target met.
It is a new base-layer build of ``denc_tile`` and ``denc_top`` with the function of 1.3, and
its outlines, pins and the tile's abstract are those of 1.3. The release comes from one
``make signoff`` from a clean clone of commit 23ca678, whose every input equals the
release's, and from ``signoff run --release`` of both levels in the same clone (run record
"Release 1.4").

What changed:

- The per-channel weights are in the sources: RTL, model, case generator and cases, and the
  testbench, which is the locked testbench of 1.3. The four WEIGHT(c) registers are one
  generate block, ``chan_weight[c]``, and the top's qualified crossing lists them. The 1.3 ECO's
  stages, configuration and patches left main.
- Each sample port drives its input register alone. The valid is registered beside the word
  and masks it one stage later, at the SRAM write data and the bypass register, so placement no
  longer buffers a 45-load valid net, and the latency stays 16 cycles (run record "Input stage
  of the feeder in release 1.4").
- Both floorplans hold the 1.3 outlines as fixed rows and sites and fail rather than grow. The
  top's pins other than ``code_out`` and ``dac_clk`` are placed from a table of the 1.3 layout,
  since the I/O placer moved 605 of them with the new netlist.
- Spare cells in both levels, 8 clusters in the tile and 20 at the top, each with a clock gate,
  two scan flops on the chains and 15 logic gates (design plan, Spare cells; run record "Spare
  cells of release 1.4"). Every project check treats them by their prefix and counts them.
- The output hold budgets keep the SDC's pair and add the early-arrival minimum, so the layout
  tool's warning is gone from every log (run record "Output hold budgets of the top in release
  1.4").
- The WEIGHT(c) gates are ordinary RTL gates, which the tree builds like the others. The top's
  clock report checks their arrival against the other APB register groups.
- The project's own mutant script is retired. Sign-off's draw covers the whole RTL; at seed 3 it
  reaches the weight logic, and its one survivor there got a better saturation test
  (verification notes, Coverage and mutants).

The figures come from the release run.

.. csv-table::
   :header: target of 1.4, limit, 1.4, 1.3
   :delim: |

   sign-off, tile and top | SIGNOFF PASS, release too | SIGNOFF PASS, release too | SIGNOFF PASS (top as an ECO)
   outlines, pins, tile abstract | those of 1.3 | 5,209.4 and 89,187 um2, both LEFs equal to 1.3's | 
   setup at SS, tile, top and flat | positive | +26.7, +176.7, +26.8 ps | +39.0, +69.8, +26.1 ps
   top's worst path at SS | not the sample-valid fan-out | ``chan[1]`` mode into tile 2 | ``smp_valid[3]``
   hold at FF, tile, top and flat, func and shift | at least +5 ps | +6.3, +8.6, +6.3 ps | +6.9, +6.5, +6.9 ps
   eight tiles and top's own, full-load window | each at most 1% over 98.35 and 17.13 mW | 98.84 mW (+0.5%), 16.83 mW (-1.7%) | 98.35 mW, 17.13 mW
   idle and partial against full load | at most 15% and 60% | 2.3% and 52.5% | 2.1% and 52.4%
   hold cells, tile and top | not above 371 and 570, or explained | 437 (134 and 303 sized); 989 and 34 sized | 371; 570 and 36 sized
   utilization at the floorplan, without and with spare cells | about 57% and 52% | 57.05% and 57.50%; 51.97% and 52.03% | 
   IR, tile and top (VDD, VSS), added | 3% | 0.63%, 1.56%, 1.31%, 2.19% | 0.62%, 1.54%, 1.14%, 2.17%
   STA-3438 in the flow's logs | none | none | every stage from the tree on

What stays open at 1.4 is listed in the README. Run records: "Input stage of the feeder in
release 1.4", "Spare cells of release 1.4", "Output hold budgets of the top in release 1.4" and
"Release 1.4".

Release 1.3
-----------

Release 1.3 is commit 7c924e7. It was signed off with every target met. It gives each
channel its own glitch weight register, WEIGHT(c) at 0x080 + 4c, where releases up to 1.2 have
one WEIGHT register at 0x080 for all four channels (interface description, Registers). The
change is a functional ECO on the routed top of release 1.2. The RTL, testbench and flow of 1.2
stay frozen, ``make`` rebuilds and signs off the 1.2 databases, and the change stands as patches
in ``eco/channel_weights`` that make applies to a copy of the sources. The tile is that of 1.2.

The release comes from one ``make signoff`` from a clean clone of commit 61d1df8,
whose every input equals the release commit's, and from ``signoff run --release`` of the tile
and of the ECO's configuration in the same clone (run record "Release 1.3").

What changed:

- Register file: three more staged 16-bit registers, each behind its own clock gate, with their
  decode, error and read mux entries. The top gives each channel its own slice of the weights.
- The ECO (run record "Per-channel weights ECO"): the patched RTL synthesized with the 1.2
  script, an edit worked out by simulating that netlist against the 1.2 database, 252 cells put
  in and 60 swept, the channels' own gates kept with 142 of their pins moved to the new
  registers, each WEIGHT(c) placed from its two budgets, incremental routing, and setup, slew and
  hold repair with every start cell held. Its own sign-off configuration includes the locked top
  limits, a frozen table and goals on the cells added, removed, resized and moved.
- Model, case generator, cases and testbench as patches, with tests of each channel's own
  weights, a restart of one channel alone, the registers' errors and read-back, and each reset
  alone (verification notes, Per-channel weights). Twelve hand mutants of the change stand in
  for sign-off's draw, which placed none there.
- Views, reports, checks and hand-off follow the released layout with ``ECO=channel_weights``;
  the 1.3 hand-off set is ``build/handoff-channel_weights``.
- The README keeps the current release only, and the release history moved here.

.. csv-table::
   :header: target of 1.3, limit, 1.3, 1.2
   :delim: |

   the 1.2 top still signed off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS
   ECO sign-off | SIGNOFF PASS, release too | SIGNOFF PASS, release too |
   ECO cells added, removed, resized, moved | at most 703, 60, 0, 0 | 438, 60, 0, 0 (1,432 nets rerouted) |
   setup at SS, top and flat | positive | +69.8 ps and +26.1 ps | +70.1 ps and +38.9 ps
   hold at FF, top and flat, func and shift | at least +5 ps | +6.5 ps and +6.9 ps | +6.4 ps and +6.9 ps
   top's own full-load window, 1.2's weights in every channel | at most 1% over 17.10 mW | 17.13 mW | 17.10 mW
   eight tiles, full-load window | within 0.5% of 1.2 | 98.35 mW | 98.35 mW
   idle and partial against full load | at most 15% and 60% | 2.1% and 52.4% | 2.1% and 52.3%
   IR, tile and top (VDD, VSS), added | 3% | 0.62%, 1.54%, 1.14%, 2.17% | 0.62%, 1.63%, 1.20%, 2.26%
   abstract of the top | equal to 1.2's | equal | 

What stays open at 1.3: the port skew of the new gates (16.3 ps against 7.7), the read path's
smaller margin (+70.1 ps), the mutant draw outside the change, and the items of 1.2 below that
the change did not touch.

Run records: "Per-channel weights ECO", "Release 1.3", "Output hold budgets of the top" and
"Setup of the top at SS in release 1.2".

Release 1.2
-----------

Release 1.2 is commit 2e1cc30. It was signed off with every target met. It recovers the power
of the tiles and of the top's clock tree.

The release was built from a clean clone of commit 930877f, which holds every input of the
layouts and sign-off of 1.2. There ``make signoff`` rebuilt both levels and gave SIGNOFF PASS at
both levels. It then stopped in flat timing, which read one ``code_out`` port at -0.1 ps by the
layout tool's reading of output hold. Commit 8c5f3a7 brought flat timing to sign-off's reading,
and the remaining steps of ``make signoff`` passed in the same clone. The release runs of both
levels followed on the release commit, from which 1.2 is rebuilt. ``make signoff`` took about 55
minutes, and CI took 11 minutes from a clean clone of 930877f with an empty HOME.

What changed:

- The power check breaks each level's power down by cell class and drive
  (``make power-classes``), and ``make tile-hold-cells`` counts the tile's hold cells by the
  paths they serve.
- The tile's chains are stitched again after its clock tree, leaf by leaf. Its hold is repaired
  once, after detailed routing, at FF alone on extracted wires, to missed ends only, as the
  top's is. The top's own chains are stitched again by leaf too.
- Placement and repairs of the tile price power by the activity of its ports in the full-load
  run of the testbench on the RTL, which make builds.
- The tile's clock tree uses smaller cells at a 60 ps slew aim, because its leaves are bound by
  fanout. The top's tree is built without skew on purpose.
- ``code_out`` has one port buffer, the top's. The tile's own was a second buffer in series.
- The flow times output hold from the reference register's early clock arrival, as sign-off
  does. The layout tool's own reading, from the late arrival, read ``code_out`` 23 to 31 ps
  worse and put 60 cells on 30 ports in 1.1.
- The top's hold margin on the router's extraction is 4 ps. The ECO's hold repair keeps FF slews
  under 140 ps, and every net's slew is checked once more on full extraction.

The figures come from the release runs unless a row names another run.

.. csv-table::
   :header: target of 1.2, limit, 1.2, 1.1
   :delim: |

   each tile's full-load standard-cell power, steady window | 5% under 1.1, eight tiles at most 98.37 mW | 12.294 mW on average (-5.0%, 4.96% to 5.10% by tile), eight tiles 98.35 mW | 12.944 mW, eight tiles 103.55 mW
   top's own full-load power, whole run and window | under 13.47 and 17.30 mW (1.0) | 13.33 and 17.10 mW | 13.85 and 17.77 mW
   idle and partial against full load, steady windows | at most 15% and 60% | 2.1% and 52.3% | 2.1% and 52.4%
   tile hold cells with sized delay cells (``make tile-hold-cells``) | at most 490 (half of 1.1) | 371 (301 and 70 sized), 4 of them on scan shift | 980
   top hold cells with sized delay cells (``make top-hold-cells``) | at most 632 | 602 (570 and 32 sized), 3 of them on scan shift | 632
   setup at SS, tile, top and flat | positive | +39.0, +70.1, +38.9 ps | +31.1, +144.8, +30.9 ps
   hold at FF, tile, top and flat, func and shift | at least 5 ps | +6.9, +6.4, +6.9 ps | +4.9, +5.7, +5.7 ps
   sign-off, both levels | SIGNOFF PASS, every project check | SIGNOFF PASS, release too | SIGNOFF PASS, release too

What stayed open at 1.2:

- The tiles meet their power target by 0.02 mW in all (98.35 mW against 98.37). By tile the
  saving is 4.96% to 5.10% of each tile's 1.1 figure, so four tiles save a little under 5%. The
  flow repeats exactly at a fixed thread count, but any later change of either level can move
  these figures.
- The router's extraction gives about 20% more wire capacitance on M2 than sign-off's, so some
  ``scan_in`` paths read up to 23 ps slower in the flow. No extraction setting closed it. Hold
  is repaired with 4 ps of margin for the flow's optimism, which the shift hops into the tile
  reset registers need (3.4 ps).
- The top's setup slack at SS fell from +144.8 to +70.1 ps. Its worst path is now the sample
  input ``smp_valid[3]`` into channel 3's input registers, which carry the sample inputs' hold
  cells. The cause was not traced further.
- The layout tool and sign-off's timer pick the port budgets' reference register each with its
  own code. They agree on this layout, not by construction.
- The tree builder's buffer count follows the timing it is given. With skew on purpose it swung
  between 258 and 321 on trial layouts of this release, and without it the release has 258.
- Unchanged from 1.0: bump positions, the SRAM's typical-only view (its figures are estimates),
  the ``fetch_live`` mutant, and the tile's control mutants at 75% by the main testbench.

Run records:

- "Release 1.2" holds the clean build, the flat timing stop and the release runs.
- "Power recovery of release 1.2" holds the changes at both levels, power by cell class and the
  tile's hold cells by path class.

The power report compares the two releases in its section Release 1.2 against 1.1.

Release 1.1
-----------

Release 1.1 is commit ab086e4, and its README, which names that commit, stands at commit
4c0d9a1. It was signed off with one target missed. It recovers the top's hold cells.

The release was built from a clean clone of commit 341445e, which holds every input of the
layouts, sign-off and checks of 1.1. There ``make signoff`` rebuilt both levels to GDS and
hand-off views in 77 minutes and gave SIGNOFF PASS at both levels with every project check
passing. The release runs of both levels followed on commit ab086e4, from which 1.1 is rebuilt.
CI took 15 minutes from a clean clone.

The top's own power, which 1.1 was to bring under 1.0's, rose by 0.38 mW. It stood in
``signoff/pending`` as the project row ``denc_release:top_power_full``, which names no sign-off
configuration, until release 1.2 met it.

What changed:

- The router's hold repair pads only the ends that miss the margin. In 1.0 it also padded ends
  that met it, which put 921 cells on ``code_out`` paths and sized 1,289 buffers into delay
  cells (Tools, Notes).
- There is no hold repair on placement wires. Hold is repaired once, in the top's ECO stage, on
  extracted wires at FF alone, to 5 ps plus 2 ps for the router's extraction.
- Every stage reads the SDC again once its wires are estimated or extracted, so the port budgets
  count from a register at the mean of those wires.
- Each feeder's SRAMs get a clock branch of their own from the feeder's gate, which clocks them
  ahead of the registers that write them. The typical view's 50 ps hold is met without hold
  cells at the SRAM pins.
- The tile's timing views are written from the tile's sign-off parasitics, one corner a session.
- Power ratios are judged over each workload's steady window, with the whole-run figures beside
  (power report).
- The hold-cell and SRAM reports and flat timing count the port budgets from the reference
  registers of the top's sign-off run, and run with every ``make signoff``.

The figures come from the release runs unless a row names another run.

.. csv-table::
   :header: target of 1.1, limit, 1.1, 1.0
   :delim: |

   top hold cells with delay cells sized from buffers (``make top-hold-cells``) | at most 1,000 | 632 (630 + 2), 53 of them on scan shift | 3,803 (2,518 + 1,285)
   top hold at FF on sign-off's parasitics, func and shift | at least 5 ps | +5.7 ps | +10.5 ps
   flat hold at FF with the eight tiles, func and shift | at least 5 ps | +5.7 ps | +8.9 ps
   setup at SS, top and flat | positive | top +144.8 ps, flat +30.9 ps | +135.4 ps, +30.9 ps
   tile | no loss | the same layout, setup +31.1 ps, hold +4.9 ps | the same
   top's own full-load standard-cell power, whole run | under 13.47 mW | 13.85 mW, missed (sequential 6.42, combinational 4.57, clock tree 2.86 mW), 17.77 mW over the steady window (1.0: 17.30) | 13.47 mW
   sign-off, both levels | SIGNOFF PASS | SIGNOFF PASS, release too | SIGNOFF PASS, release too

What stayed open at 1.1:

- The top's own full-load standard-cell power is 13.85 mW over the whole run, 0.38 mW over 1.0's
  13.47 mW, which 1.1 was to beat. Sequential and combinational power fell a little (-0.02 mW
  together, the 1,900 fewer hold cells being slow delay cells), and the clock tree rose by
  0.40 mW. The tree builder made 311 buffers on this placement against 244 in 1.0, and the
  SRAMs' branches add 12. One attempt was made in this release.
- The flow times ``code_out`` hold 23 to 31 ps under sign-off's own output hold figures, so its
  repair put 60 cells on 30 ``code_out`` ports that sign-off's figures do not need (worst
  ``code_out`` output hold +38.6 ps at FF). The flow and sign-off agree within 3 ps on the
  sample inputs. No stage takes unneeded hold cells back.
- The layout tool and sign-off's timer pick the port budgets' reference register each with its
  own code. On this layout both took a register of channel 1's feeder. On another layout the
  flow's choice could move each tile's ``code_out`` credit by up to 10 ps.
- The flow reads the hold of some SRAM inputs up to 6.2 ps better than sign-off, more than its
  2 ps allowance. The clock plan leaves them 8.0 ps at sign-off (an estimate on the typical
  view). Some ``scan_in`` ports differ by up to 23 ps between the flow and sign-off, for a cause
  not found.
- The items open at 1.0 that 1.1 does not touch: bump positions, the SRAM's typical-only view
  (its figures are estimates), the ``fetch_live`` mutant, and the tile's control mutants at 75%
  by the main testbench. The tile's own hold repair was not revisited.

Run records:

- "Release 1.1" holds the clean build, the failed runs on the way and the release runs.
- "Hold cells of the top recovered" holds the changes and their trial layouts.
- "Hand-off views against the layout" holds the two checks of the hand-off set.

Release 1.0
-----------

Release 1.0 is commit 2d0d50f. It was signed off from a clean clone of that commit, where
``make signoff`` took 79 minutes and was followed by the release runs of both levels. Its
layouts equal byte for byte those of the build from commit 27a6b79. Its figures stand in the
column 1.0 of the targets table below.

The release holds:

- specification, interface, review table (every finding covered by a passing test or run),
  integration notes, power report and verification notes
- a bit-exact cycle-level reference model and its cases, and a reference of the tile alone with
  its vectors
- RTL of both levels at full size, the project's own two-port SRAM model, and the RTL freeze
- a self-checking testbench, whose ten runs pass at both levels on RTL and netlists, and two
  testbenches of the tile alone, which also catch the tile's lane 2 and 3 gate mutants
- both levels from synthesis to GDS, with scan chains, clock trees, the power grid, flat timing,
  the project's own checks and the hand-off set of each level (GDS, LEF, Liberty at SS, TT and
  FF, netlists, SPEF, SDC, manifest), all rebuilt by ``make signoff``
- power with every net of both levels annotated, and the three workloads shown by replaying
  their cases on the model
- the layout tool's own commands kept under ``tools/``, so the layout scripts keep to OpenROAD's
  commands

What stayed open at 1.0, and what 1.1 did with it:

- The package's bump positions are not specified, so sign-off feeds each supply over all of its
  M9 straps. Integration must place bumps or a grid that feeds every strap, and rerun the drop
  (integration notes, Supply). Still open.
- The SRAM is the kit's ``fakeregfile_128x64``, with a typical timing view, no layout and no
  real power. Its paths are timed with a 10% derate and reported on their own as estimates, its
  power is the 3 mW a macro that sign-off assumes, and the real array's views must replace it at
  integration (integration notes, SRAM). Still open.
- The top's control mutant ``fetch_live`` kept through the restart edge survives. Its trace and
  the proof of its channel part are in the verification notes, and the tile part of the proof
  did not finish. At a release only the main testbench counts, and the tile's control mutants
  read 75% by it (bar 70%). The tile's own two testbenches catch all 20. Still open.
- The top had 2,518 hold cells and 1,285 buffers sized into delay cells. Recovered in 1.1.
- The hand-off SDC files of 1.0 take ``at_mean_arrival`` from the sign-off command's helper.
  Since commit 116681d ``make handoff`` also writes each mode's constraints with the reference
  registers named (integration notes, Hand-off files), which is part of 1.1.
- The tile's timing views came from the layout tool's own extraction (about 10% more capacitance
  than sign-off's). Written from sign-off's parasitics in 1.1.

Run records:

- "Release 1.0" holds the rebuild from a clean clone and the release runs.
- "Tile synthesis at three tap counts", "Tile floorplan and placement", "Tile from placement to
  routed GDS and sign-off", "Tile sign-off with the south VDD strap" and "Flow checks on bad
  inputs" hold the tile's flow.
- "Top synthesis", "Top floorplan and placement", "Top clock tree, first pass", "Top layout to
  GDS", "South margin of the top", "Hold cells of the top" and "SRAM timing of the top" hold
  the top's flow.
- "Sign-off of both levels from a clean clone", "Whole sign-off by make signoff from a clean
  clone", "Project checks beside sign-off" and "Power with every net annotated" hold sign-off,
  the project's checks and power.

Targets and results by release
------------------------------

The figures of each release come from its release runs and the ``make signoff`` before them,
unless a row names another run.

.. csv-table::
   :header: target, limit, 1.2, 1.1, 1.0, run
   :delim: |

   tile sign-off | SIGNOFF PASS | SIGNOFF PASS, release too | SIGNOFF PASS, release too | the same | ``signoff run signoff/denc_tile.toml``
   top sign-off | SIGNOFF PASS | SIGNOFF PASS, release too, ``levels`` included | the same | the same | ``signoff run signoff/denc_top.toml``
   outline goals | tile at most 5,215 um2, top at most 89,200 um2 | 5,209.4 um2, 89,187 um2 | the same | the same | sign-off ``goals``
   setup at SS 0.63 V 100 C, 1.0 GHz, 5% OCV, 30 ps uncertainty | >= 0 | tile +39.0 ps, top +70.1 ps | tile +31.1 ps, top +144.8 ps | tile +31.1 ps, top +135.4 ps | sign-off ``slack``
   hold at SS and FF, 10 ps uncertainty | >= 0 (at least 5 ps at FF since 1.2) | tile +6.9 ps, top +6.4 ps (FF) | tile +4.9 ps, top +5.7 ps | tile +4.9 ps, top +10.5 ps | sign-off ``slack``
   flat timing, top with eight routed tiles, sign-off's SPEF | >= 0 | setup +38.9 ps (SS), hold +6.9 ps (FF), func and shift, +6.9 ps inside every tile | +30.9 ps, +5.7 ps | +30.9 ps, +8.9 ps | ``make top-flat``
   SRAM paths, estimates on the typical view | >= 0 | setup +204.4 ps (SS), hold +8.2 ps (FF) | +209.1 ps, +8.0 ps | +209.3 ps, +14.4 ps | ``make top-sram-timing``
   tile hold cells | at most 490 in 1.2 | 301 and 70 sized | 980 | 980 | ``make tile-hold-cells``
   top hold cells | at most 632 in 1.2 | 570 and 32 sized | 630 and 2 sized | 2,518 and 1,285 sized | ``make top-hold-cells``
   code words per cycle | 32 | 32 | 32 | 32 | bench, ``test=workload``
   latency at D = 0 | at most 22 cycles | 16 | 16 | 16 | bench, ``test=workload``, ``make check-latency``
   static IR drop, tile | 1% | 0.62% | 0.75% | 0.75% | sign-off ``ir``
   static IR drop, top | 2% | VDD 1.63%, VSS 1.20% | VDD 1.48%, VSS 1.10% | VDD 1.84%, VSS 1.39% | sign-off ``ir``
   IR drop of both levels added | at most 3% | 2.26% | 2.23% | 2.59% | ``make check-ir-sum``
   full load, standard cells at TT, steady window | | 115.45 mW (SRAMs 24 mW beside, estimate) | 121.32 mW | 120.84 mW | ``make check-power-ratios``
   each tile, full load, steady window | at most 12.297 mW in 1.2 | 12.294 mW | 12.944 mW | | ``make power-classes``
   top's own cells, full load, whole run and window | under 13.47 and 17.30 mW in 1.2 | 13.33 and 17.10 mW | 13.85 and 17.77 mW | 13.47 and 17.30 mW | ``make check-power-ratios``
   idle power against full load, steady windows | at most 15% | 2.1% (2.37 mW) | 2.1% (2.52 mW) | 2.1% | ``make check-power-ratios``
   two of four channels against full load, steady windows | at most 60% | 52.3% (60.37 mW) | 52.4% (63.52 mW) | 52.4% | ``make check-power-ratios``
   the same over whole runs (not judged) | | 88.78 mW, 46.9%, 5.9% | 93.24 mW, 47.0%, 5.9% | 92.85 mW, 47.0%, 5.8% | ``make check-power-ratios``
   flops behind clock gates | at least 90% | tile 99.7%, top 98.8% | the same | the same | ``make check-gated``
   SLVT share of cells | at most 35% | tile 9.7%, top 1.1% | tile 13.8%, top 6.6% | the same | ``make check-vt``
   tile utilization | 57% | 57% at the floorplan, 60.9% routed | 57%, 62.1% routed | the same | floorplan, sign-off ``placement``
   top utilization | 52% | 52% of the core at the floorplan, 53.4% routed | 52%, 53.4% routed | 53.5% routed | floorplan, sign-off ``placement``
   tile outline | from 57% | 85.00 x 61.29 um = 5,209 um2 | the same | the same | design plan, Floorplan
   top outline | from 52% | core 769.99 x 115.29 um, die 769.99 x 115.83 um = 89,187 um2 | the same | the same | design plan, Floorplan
   channels between tiles | at most 10 um | 9.996 um | 9.996 um | 9.996 um | ``make check-floorplan-top``
   tile cells | about 26,000 | 16,956 synthesized (TAPS = 9, the nearest), 18,892 placed | 16,956, 19,501 placed | the same | ``make tile-synth``, sign-off
   cells of all levels | about 220,000 with eight SRAMs | 175,358 placed (8 x 18,892 + 24,222), 150,143 logic cells | 180,699 placed | 182,480 placed | sign-off ``placement``, ``size``
   top's own cells | about 12,000 | 15,065 synthesized, 24,222 placed with port, clock and hold buffers | 24,691 placed | 26,472 placed | ``make top-synth``, sign-off
   RTL lines and branches covered | 90% | 100%, 100% | the same | the same | sign-off ``coverage``
   mutants caught, all benches | 85% of 30, 70% of 20 in control | top 100%, 95%; tile 100%, 100% | the same | the same | sign-off ``mutants``
   mutants caught, main testbench alone | as above, at a release | top 100%, 95%; tile 100%, 75% | top 100%, 95%; tile 100%, 75% | the same | ``signoff run --release``
   scan shift through every chain | all chains | tile 4 of 4, top 41 of 41 | the same | the same | ``make check-scan``, ``make check-scan-top``
   hand-off views against the layout | LEF equal to the DEF, Liberty within 5% or 0.5% of the period of flat timing | both pass at SS and FF (largest difference -32.4 ps, clock to ``apb_prdata`` at SS) | both pass (+30.6 ps) | both pass | ``make check-handoff-lef``, ``make check-handoff-timing``

The power figures are standard-cell power of the testbench's workload (four channels live in
NRZ), partial (channels 0 and 1) and idle (all muted) runs on the routed netlists of both levels,
at TT with the parasitics that sign-off extracted. The tiles' parasitics are joined to the top's
at the tile pins, so that every net is annotated. Since 1.1 the ratios are judged over each
run's steady window, from the first edge with the last configuration and MUTE writes in effect
to the end of the run, because the whole run also counts reset and configuration (power report).
