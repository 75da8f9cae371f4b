# Atitlanis-DENC

The DENC is the digital encoder of a four-channel RF-sampling DAC. Each channel takes eight
16-bit samples per 1.0 GHz cycle, delays them by up to 127 cycles in an SRAM alignment
buffer, equalizes the DAC's sinc droop with a 9-tap symmetric FIR, and encodes every sample
into a 77-bit segmented code (63 unary, 8 binary and 6 glitch-correction bits), 32 code words
a cycle. It is hardened in ASAP7 as a hard macro of two levels: `denc_tile`, placed eight
times, two per channel, and `denc_top` with the feeders, the eight SRAMs, channel control and
the APB register file.

![routed top](doc/images/denc_top_route.png)

## Release 1.2

**Status: signed off, every target met.** Release 1.2 is commit 2e1cc30. It recovers the power
of the tiles and of the top's clock tree, with function and RTL as frozen at commit bcdae81 and
the testbench of release 1.0. From a clean clone of commit 930877f, which holds every input of
the layouts and sign-off of 1.2, `make signoff` rebuilt both levels and gave SIGNOFF PASS at
both levels. It stopped in flat timing, which read one `code_out` port at -0.1 ps by the layout
tool's reading of output hold; commit 8c5f3a7 brought flat timing to sign-off's reading, and the
remaining steps of `make signoff` then passed in the same clone (run record "Release 1.2"). The
release runs of both levels followed on the release commit. The tables below come from those
runs unless a row names another.

What changed (run record "Power recovery of release 1.2"):

- The power check breaks each level's power down by cell class and drive
  (`make power-classes`), and `make tile-hold-cells` counts the tile's hold cells by the paths
  they serve.
- The tile's chains are stitched again after its clock tree, leaf by leaf, and its hold is
  repaired once, after detailed routing, at FF alone on extracted wires, to missed ends only,
  as the top's is. The top's own chains are stitched again by leaf too.
- Placement and repairs of the tile price power by the activity of its ports in the full-load
  run of the testbench on the RTL, which make builds.
- The tile's clock tree uses smaller cells at a 60 ps slew aim, since its leaves are bound by
  fanout. The top's tree is built without skew on purpose.
- `code_out` has one port buffer, the top's. The tile's own was a second buffer in series.
- The flow times output hold from the reference register's early clock arrival, as sign-off
  does. The layout tool's own reading, from the late arrival, read `code_out` 23 to 31 ps worse
  and put 60 cells on 30 ports in 1.1.
- The top's hold margin on the router's extraction is 4 ps, the ECO's hold repair keeps FF
  slews under 140 ps, and every net's slew is checked once more on full extraction.

| target of 1.2 | limit | 1.2 | 1.1 |
|---|---|---|---|
| each tile's full-load standard-cell power, steady window | 5% under 1.1, eight tiles at most 98.37 mW | 12.294 mW on average (-5.0%, 4.96% to 5.10% by tile); eight tiles 98.35 mW | 12.944 mW; 103.55 mW |
| top's own full-load power, whole run and window | under 13.47 and 17.30 mW (1.0) | 13.33 and 17.10 mW | 13.85 and 17.77 mW |
| idle and partial against full load, steady windows | at most 15% and 60% | 2.1% and 52.3% | 2.1% and 52.4% |
| tile hold cells, sized delay cells included (`make tile-hold-cells`) | at most 490 (half of 1.1) | 371 (301 and 70 sized), 4 of them on scan shift | 980 |
| top hold cells, sized delay cells included (`make top-hold-cells`) | at most 632 | 602 (570 and 32 sized), 3 of them on scan shift | 632 |
| setup at SS, tile, top and flat | positive | +39.0, +70.1, +38.9 ps | +31.1, +144.8, +30.9 ps |
| hold at FF, tile, top and flat, func and shift | at least 5 ps | +6.9, +6.4, +6.9 ps | +4.9, +5.7, +5.7 ps |
| sign-off, both levels | SIGNOFF PASS, every project check | SIGNOFF PASS, release too | SIGNOFF PASS, release too |

What stays open at 1.2:

- The tiles meet their power target by 0.02 mW in all (98.35 mW against 98.37). By tile the
  saving is 4.96% to 5.10% of each tile's 1.1 figure, so four tiles save a little under 5%.
  The flow repeats exactly at a fixed thread count, but any later change of either level can
  move these figures.
- The router's extraction gives about 20% more wire capacitance on M2 than sign-off's, so
  some `scan_in` paths read up to 23 ps slower in the flow. No extraction setting closed it.
  Hold is repaired with 4 ps of margin for the flow's optimism, which the shift hops into the
  tile reset registers need (3.4 ps).
- The top's setup slack at SS fell from +144.8 to +70.1 ps. Its worst path is now the sample
  input `smp_valid[3]` into channel 3's input registers, which carry the sample inputs' hold
  cells; the cause was not traced further.
- The layout tool and sign-off's timer pick the port budgets' reference register each with its
  own code; they agree on this layout, not by construction.
- The tree builder's buffer count follows the timing it is given. With skew on purpose it
  swung between 258 and 321 on trial layouts of this release; without it the release has 258.
- Unchanged from 1.0: bump positions, the SRAM's typical-only view (its figures are estimates),
  the `fetch_live` mutant, and the tile's control mutants at 75% by the main testbench.

## Release 1.1

**Status: signed off, one target missed.** Release 1.1 is commit ab086e4. It recovers
the top's hold cells, with function and RTL as frozen at commit bcdae81 and the testbench of
release 1.0. From a clean clone of commit 341445e, which holds every input of the layouts,
sign-off and checks of 1.1, `make signoff` rebuilt both levels to GDS and hand-off views and
gave SIGNOFF PASS at both levels with every project check passing. The release runs of both
levels followed on commit ab086e4 (run record "Release 1.1"). The tables below come from
those runs unless a row names another. The top's own power, which 1.1 was to bring under
1.0's, rose by 0.38 mW, and stands in `signoff/pending` as the project row
`denc_release:top_power_full`, which names no sign-off configuration. To rebuild 1.1, check out
commit ab086e4 and proceed as for 1.0 below.

What changed (run record "Hold cells of the top recovered"):

- The router's hold repair pads only the ends that miss the margin. In 1.0 it also padded ends
  that met it, which put 921 cells on `code_out` paths and sized 1,289 buffers into delay
  cells (`tools/README.rst`).
- There is no hold repair on placement wires. Hold is repaired once, in the top's ECO stage,
  on extracted wires at FF alone, to 5 ps plus 2 ps for the router's extraction.
- Every stage reads the SDC again once its wires are estimated or extracted, so the port
  budgets count from a register at the mean of those wires.
- Each feeder's SRAMs get a clock branch of their own from the feeder's gate, which clocks them
  ahead of the registers that write them. The typical view's 50 ps hold is met without hold
  cells at the SRAM pins.
- The tile's timing views are written from the tile's sign-off parasitics, one corner a
  session.
- Power ratios are judged over each workload's steady window, with the whole-run figures
  beside ([power report](doc/power.rst)).
- The hold-cell and SRAM reports and flat timing count the port budgets from the reference
  registers of the top's sign-off run.

| target of 1.1 | limit | 1.1 | 1.0 |
|---|---|---|---|
| top hold cells, delay cells sized from buffers included (`make top-hold-cells`) | at most 1,000 | 632 (630 + 2), 53 of them on scan shift | 3,803 (2,518 + 1,285) |
| top hold at FF on sign-off's parasitics, func and shift | at least 5 ps | +5.7 ps | +10.5 ps |
| flat hold at FF with the eight tiles, func and shift | at least 5 ps | +5.7 ps | +8.9 ps |
| setup at SS, top and flat | positive | top +144.8 ps, flat +30.9 ps | +135.4 ps, +30.9 ps |
| tile | no loss | the same layout, setup +31.1 ps, hold +4.9 ps | the same |
| top's own full-load standard-cell power, whole run | under 13.47 mW | 13.85 mW, missed (sequential 6.42, combinational 4.57, clock tree 2.86 mW); 17.77 mW over the steady window (1.0: 17.30) | 13.47 mW |
| sign-off, both levels | SIGNOFF PASS | SIGNOFF PASS, release too | SIGNOFF PASS, release too |

What stays open at 1.1:

- The top's own full-load standard-cell power is 13.85 mW over the whole run, 0.38 mW over
  1.0's 13.47 mW, which 1.1 was to beat. Sequential and combinational power fell a little
  (-0.02 mW together, the 1,900 fewer hold cells being slow delay cells), and the clock tree
  rose by 0.40 mW: the tree builder made 311 buffers on this placement against 244 in 1.0, and
  the SRAMs' branches add 12. One attempt was made in this release.
- The flow times `code_out` hold 23 to 31 ps under sign-off's own output hold figures, so its
  repair put 60 cells on 30 `code_out` ports that sign-off's figures do not need (worst
  `code_out` output hold +38.6 ps at FF). The flow and sign-off agree within 3 ps on the
  sample inputs. No stage takes unneeded hold cells back.
- The layout tool and sign-off's timer pick the port budgets' reference register each with its
  own code. On this layout both took a register of channel 1's feeder; on another layout the
  flow's choice could move each tile's `code_out` credit by up to 10 ps.
- The flow reads the hold of some SRAM inputs up to 6.2 ps better than sign-off, more than its
  2 ps allowance; the clock plan leaves them 8.0 ps at sign-off. Some `scan_in` ports differ by
  up to 23 ps between the flow and sign-off, for a cause not found.
- The items open at 1.0 that 1.1 does not touch: bump positions, the SRAM's typical-only view
  (its figures are estimates), the `fetch_live` mutant, and the tile's control mutants at 75%
  by the main testbench (section Release 1.0). The tile's own hold repair was not revisited.

## Release 1.0

Release 1.0 is commit 2d0d50f, signed off from a clean clone in the same way (run record
"Release 1.0"). To rebuild it, clone the repository, check out commit 2d0d50f, put the
specification's locked limits beside the clone as for any release, and run `make signoff`
(79 minutes), then `signoff run signoff/denc_tile.toml --release` and the same for
`denc_top`. Its figures stand in the column 1.0 below and in its run records.

What stayed open at 1.0, and what 1.1 did with it:

- The package's bump positions are not specified, so sign-off feeds each supply over all of
  its M9 straps. Integration must place bumps or a grid that feeds every strap, and rerun the
  drop (integration notes, Supply). Still open.
- The SRAM is the kit's `fakeregfile_128x64`, with a typical timing view, no layout and no real
  power. Its paths are timed with a 10% derate and reported on their own as estimates, its
  power is the 3 mW a macro that sign-off assumes, and the real array's views must replace it
  at integration (integration notes, SRAM). Still open.
- The top's control mutant `fetch_live` kept through the restart edge survives. Its trace and
  the proof of its channel part are in the verification notes; the tile part of the proof did
  not finish. At a release only the main testbench counts, and the tile's control mutants
  read 75% by it (bar 70%); the tile's own two testbenches catch all 20. Still open.
- The top had 2,518 hold cells and 1,285 buffers sized into delay cells. Recovered in 1.1.
- The hand-off SDC files of 1.0 take `at_mean_arrival` from the sign-off command's helper.
  Since commit 116681d `make handoff` also writes each mode's constraints with the reference
  registers named (integration notes, Hand-off files), part of 1.1.
- The tile's timing views came from the layout tool's own extraction (about 10% more
  capacitance than sign-off's). Written from sign-off's parasitics in 1.1.

## Targets and results

| target | limit | 1.2 | 1.1 | 1.0 | run |
|---|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, release too | SIGNOFF PASS, release too | the same | `signoff run signoff/denc_tile.toml` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, release too, `levels` included | the same | the same | `signoff run signoff/denc_top.toml` |
| outline goals | tile at most 5,215 um2, top at most 89,200 um2 | 5,209.4 um2, 89,187 um2 | the same | the same | sign-off `goals` |
| setup at SS 0.63 V 100 C, 1.0 GHz, 5% OCV, 30 ps uncertainty | >= 0 | tile +39.0 ps, top +70.1 ps | tile +31.1 ps, top +144.8 ps | tile +31.1 ps, top +135.4 ps | sign-off `slack` |
| hold at SS and FF, 10 ps uncertainty | >= 0 (at least 5 ps at FF since 1.2) | tile +6.9 ps, top +6.4 ps (FF) | tile +4.9 ps, top +5.7 ps | tile +4.9 ps, top +10.5 ps | sign-off `slack` |
| flat timing, top with eight routed tiles, sign-off's SPEF | >= 0 | setup +38.9 ps (SS), hold +6.9 ps (FF), func and shift; +6.9 ps inside every tile | +30.9 ps, +5.7 ps | +30.9 ps, +8.9 ps | `make top-flat` |
| SRAM paths, estimates on the typical view | >= 0 | setup +204.4 ps (SS), hold +8.2 ps (FF) | +209.1 ps, +8.0 ps | +209.3 ps, +14.4 ps | `make top-sram-timing` |
| tile hold cells | at most 490 in 1.2 | 301 and 70 sized | 980 | 980 | `make tile-hold-cells` |
| top hold cells | at most 632 in 1.2 | 570 and 32 sized | 630 and 2 sized | 2,518 and 1,285 sized | `make top-hold-cells` |
| code words per cycle | 32 | 32 | 32 | 32 | bench, `test=workload` |
| latency at D = 0 | at most 22 cycles | 16 | 16 | 16 | bench, `test=workload`; `make check-latency` |
| static IR drop, tile | 1% | 0.62% | 0.75% | 0.75% | sign-off `ir` |
| static IR drop, top | 2% | VDD 1.63%, VSS 1.20% | VDD 1.48%, VSS 1.10% | VDD 1.84%, VSS 1.39% | sign-off `ir` |
| IR drop of both levels added | at most 3% | 2.26% | 2.23% | 2.59% | `make check-ir-sum` |
| full load, standard cells at TT, steady window | | 115.45 mW (SRAMs 24 mW beside, estimate) | 121.32 mW | 120.84 mW | `make check-power-ratios` |
| each tile, full load, steady window | at most 12.297 mW in 1.2 | 12.294 mW | 12.944 mW | | `make power-classes` |
| top's own cells, full load, whole run and window | under 13.47 and 17.30 mW in 1.2 | 13.33 and 17.10 mW | 13.85 and 17.77 mW | 13.47 and 17.30 mW | `make check-power-ratios` |
| idle power against full load, steady windows | at most 15% | 2.1% (2.37 mW) | 2.1% (2.52 mW) | 2.1% | `make check-power-ratios` |
| two of four channels against full load, steady windows | at most 60% | 52.3% (60.37 mW) | 52.4% (63.52 mW) | 52.4% | `make check-power-ratios` |
| the same over whole runs (not judged) | | 88.78 mW, 46.9%, 5.9% | 93.24 mW, 47.0%, 5.9% | 92.85 mW, 47.0%, 5.8% | `make check-power-ratios` |
| flops behind clock gates | at least 90% | tile 99.7%, top 98.8% | the same | the same | `make check-gated` |
| SLVT share of cells | at most 35% | tile 9.7%, top 1.1% | tile 13.8%, top 6.6% | the same | `make check-vt` |
| tile utilization | 57% | 57% at the floorplan, 60.9% routed | 57%, 62.1% routed | the same | floorplan, sign-off `placement` |
| top utilization | 52% | 52% of the core at the floorplan, 53.4% routed | 52%, 53.4% routed | 53.5% routed | floorplan, sign-off `placement` |
| tile outline | from 57% | 85.00 x 61.29 um = 5,209 um2 | the same | the same | design plan, Floorplan |
| top outline | from 52% | core 769.99 x 115.29 um, die 769.99 x 115.83 um = 89,187 um2 | the same | the same | design plan, Floorplan |
| channels between tiles | at most 10 um | 9.996 um | 9.996 um | 9.996 um | `make check-floorplan-top` |
| tile cells | about 26,000 | 16,956 synthesized (TAPS = 9, the nearest), 18,892 placed | 16,956, 19,501 placed | the same | `make tile-synth`, sign-off |
| cells of all levels | about 220,000 with eight SRAMs | 175,358 placed (8 x 18,892 + 24,222), 150,143 logic cells | 180,699 placed | 182,480 placed | sign-off `placement`, `size` |
| top's own cells | about 12,000 | 15,065 synthesized, 24,222 placed with port, clock and hold buffers | 24,691 placed | 26,472 placed | `make top-synth`, sign-off |
| RTL lines and branches covered | 90% | 100%, 100% | the same | the same | sign-off `coverage` |
| mutants caught, all benches | 85% of 30, 70% of 20 in control | top 100%, 95%; tile 100%, 100% | the same | the same | sign-off `mutants` |
| mutants caught, main testbench alone | as above, at a release | top 100%, 95%; tile 100%, 75% | top 100%, 95%; tile 100%, 75% | the same | `signoff run --release` |
| scan shift through every chain | all chains | tile 4 of 4, top 41 of 41 | the same | the same | `make check-scan`, `make check-scan-top` |
| hand-off views against the layout | LEF equal to the DEF; Liberty within 5% or 0.5% of the period of flat timing | both pass at SS and FF (largest difference -32.4 ps, clock to `apb_prdata` at SS) | both pass (+30.6 ps) | both pass | `make check-handoff-lef`, `make check-handoff-timing` |

The power figures are standard-cell power of the testbench's workload (four channels live in
NRZ), partial (channels 0 and 1) and idle (all muted) runs on the routed netlists of both
levels, at TT with the parasitics that sign-off extracted, the tiles' joined to the top's at
the tile pins so that every net is annotated. Since 1.1 the ratios are judged over each run's
steady window, from the first edge with the last configuration and MUTE writes in effect to the
end of the run, because the whole run also counts reset and configuration ([power
report](doc/power.rst)).

## Closed

- Specification, interface, review table (every finding covered by a passing test or run),
  integration notes, power report and verification notes (`doc/`).
- Bit-exact cycle-level reference model and its cases (`model/`, `tests/cases/`), and a
  reference of the tile alone with its vectors.
- RTL of both levels at full size, the project's own two-port SRAM model, RTL freeze.
- Self-checking testbench: ten runs pass at both levels, on RTL and netlists. Two testbenches
  of the tile alone, which also catch the tile's lane 2 and 3 gate mutants.
- Both levels from synthesis to GDS, with scan chains, clock trees, the power grid, flat timing
  and the project's own checks, and the hand-off set of each level (GDS, LEF, Liberty at SS, TT
  and FF, netlists, SPEF, SDC, manifest), all rebuilt by `make signoff`.
- Power with every net of both levels annotated, and the three workloads shown by replaying
  their cases on the model.
- The SRAM paths and the top's hold cells are reported on sign-off's parasitics, from the
  reference registers of its timing record, and run with every `make signoff` (run records).
- The top's hold cells, recovered in 1.1 at their causes (run record "Hold cells of the top
  recovered"), and the tile's timing views written from its sign-off parasitics.
- The power recovery of 1.2 at both levels, with power by cell class and the tile's hold cells
  by path class (run record "Power recovery of release 1.2").
- The layout tool's own commands stand in `tools/layout_hooks.tcl`, so the layout scripts keep
  to OpenROAD's commands.

## Building and testing

The test command, which CI runs from a clean clone, is:

    make ci

It runs the model's checks, compares the committed cases with their generators, runs the
testbenches, coverage and mutants at both levels through the sign-off command, checks the
latency and the four-state reset behaviour, takes the tile through placement with its
equivalence proofs, checks the placed tile against its floorplan and scan targets, and runs
early sign-off at both levels. It took 11 minutes from a clean clone of 930877f with an empty
HOME (15 minutes for release 1.1).

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the whole sign-off of
each, tile first, the tile's views from its sign-off parasitics, then the top, its views, flat
timing, the hold-cell and SRAM reports, the project's own checks and the hand-off set; it took
about 55 minutes for 1.2 (77 for 1.1). `make tile-signoff` and `make top-signoff` do one level, and
`make checks` runs the project's own checks on the latest layouts.

`make handoff`, the last step of `make signoff`, gathers each level's hand-off set in
`build/handoff/denc_tile/` and `build/handoff/denc_top/` with a manifest of sums. Two of the
project's checks judge it: `make check-handoff-lef` compares each abstract with its final DEF,
and `make check-handoff-timing` compares the top's Liberty at SS and FF with flat timing at
the ports.

The project needs the installed sign-off command `signoff`, which judges every level, and
the tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs
each step. `build/` holds every result and is never committed.

| folder | contents |
|---|---|
| `rtl/` | RTL of both levels and the wrappers |
| `sim/` | simulation model of the SRAM macro |
| `model/` | reference model, case generator and the model's checks |
| `tb/` | testbenches of the top and of the tile |
| `tests/` | testbench cases and tile vectors written by the references, and the mutant proof |
| `sdc/` | constraints by level and mode |
| `flow/` | floorplan, power grid, placement, clock, routing, view and hand-off scripts by level |
| `checks/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | run table, records and the recorded sign-off figures |
| `doc/` | plan, interface, integration notes, power report, verification notes, review table |
