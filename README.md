# Atitlanis-DENC

The DENC is the digital encoder of a four-channel RF-sampling DAC. Each channel takes eight
16-bit samples per 1.0 GHz cycle, delays them by up to 127 cycles in an SRAM alignment
buffer, equalizes the DAC's sinc droop with a 9-tap symmetric FIR, and encodes every sample
into a 77-bit segmented code (63 unary, 8 binary and 6 glitch-correction bits), 32 code words
a cycle. It is hardened in ASAP7 as a hard macro of two levels: `denc_tile`, placed eight
times, two per channel, and `denc_top` with the feeders, the eight SRAMs, channel control and
the APB register file.

![routed top](doc/images/denc_top_route.png)

## Release 1.0

**Status: signed off.** Release 1.0 is commit 2d0d50f. From a clean clone of it, `make
signoff` rebuilt both levels to GDS and hand-off views and gave SIGNOFF PASS at both levels,
and `signoff run --release` then gave SIGNOFF PASS at both levels with nothing pending (run
record "Release 1.0"). The table below comes from those runs unless a row names another. The
RTL is frozen at commit bcdae81.

What stays open at 1.0:

- The package's bump positions are not specified, so sign-off feeds each supply over all of
  its M9 straps. Integration must place bumps or a grid that feeds every strap, and rerun the
  drop (integration notes, Supply).
- The SRAM is the kit's `fakeregfile_128x64`, with a typical timing view, no layout and no real
  power. Its paths are timed with a 10% derate and reported on their own as estimates, its
  power is the 3 mW a macro that sign-off assumes, and the real array's views must replace it
  at integration (integration notes, SRAM).
- The top's control mutant `fetch_live` kept through the restart edge survives. Its trace and
  the proof of its channel part are in the verification notes; the tile part of the proof did
  not finish. At a release only the main testbench counts, and the tile's control mutants
  read 75% by it (bar 70%); the tile's own two testbenches catch all 20.
- The top has 2,518 hold cells, 932 of them at the sample inputs, where the input budget's
  minimum of 0 meets the spread of the derated clock tree. Recovering them is later work (run
  record "Hold cells of the top").
- The hand-off SDC files of 1.0 take `at_mean_arrival` from the sign-off command's helper,
  which the chip's tools will not have. Since commit 116681d `make handoff` also writes each
  mode's constraints with the reference registers named (integration notes, Hand-off files).
- The tile's timing views, which the top was laid out and signed off against, come from the
  layout tool's own extraction (about 9% more capacitance than sign-off's); flat timing on
  sign-off's parasitics of both levels meets setup and hold.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, release too | `signoff run signoff/denc_tile.toml` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, release too, `levels` included | `signoff run signoff/denc_top.toml` |
| outline goals | tile at most 5,215 um2, top at most 89,200 um2 | 5,209.4 um2, 89,187 um2 | sign-off `goals` |
| setup at SS 0.63 V 100 C, 1.0 GHz, 5% OCV, 30 ps uncertainty | >= 0 | tile +31.1 ps, top +135.4 ps | sign-off `slack` |
| hold at SS and FF, 10 ps uncertainty | >= 0 | tile +4.9 ps, top +10.5 ps (FF) | sign-off `slack` |
| flat timing, top with eight routed tiles, sign-off's SPEF | >= 0 | setup +30.9 ps (SS), hold +8.9 ps (FF), func and shift | `make top-flat` |
| SRAM paths, estimates on the typical view | >= 0 | setup +209.3 ps (SS), hold +14.4 ps (FF); sign-off's own list +12.1 ps | `make top-sram-timing` |
| code words per cycle | 32 | 32 | bench, `test=workload` |
| latency at D = 0 | at most 22 cycles | 16 | bench, `test=workload`; `make check-latency` |
| static IR drop, tile | 1% | 0.75% | sign-off `ir` |
| static IR drop, top | 2% | VDD 1.84%, VSS 1.39% | sign-off `ir` |
| IR drop of both levels added | at most 3% | 2.59% | `make check-ir-sum` |
| full load, standard cells at TT | | 92.85 mW (SRAMs 24 mW beside, estimate) | `make check-power-ratios` |
| idle power against full load | at most 15% | 5.8% (5.43 mW) | `make check-power-ratios` |
| two of four channels against full load | at most 60% | 47.0% (43.62 mW) | `make check-power-ratios` |
| flops behind clock gates | at least 90% | tile 99.7%, top 98.8% | `make check-gated` |
| SLVT share of cells | at most 35% | tile 13.8%, top 6.6% | `make check-vt` |
| tile utilization | 57% | 57% at the floorplan, 62.1% routed | floorplan, sign-off `placement` |
| top utilization | 52% | 52% of the core at the floorplan, 53.5% routed | floorplan, sign-off `placement` |
| tile outline | from 57% | 85.00 x 61.29 um = 5,209 um2 | design plan, Floorplan |
| top outline | from 52% | core 769.99 x 115.29 um, die 769.99 x 115.83 um = 89,187 um2 | design plan, Floorplan |
| channels between tiles | at most 10 um | 9.996 um | `make check-floorplan-top` |
| tile cells | about 26,000 | 16,956 synthesized (TAPS = 9, the nearest), 19,501 placed | `make tile-synth`, sign-off |
| cells of all levels | about 220,000 with eight SRAMs | 182,480 placed (8 x 19,501 + 26,472), 150,143 logic cells | sign-off `placement`, `size` |
| top's own cells | about 12,000 | 15,065 synthesized, 26,472 placed with port, clock and hold buffers | `make top-synth`, sign-off |
| RTL lines and branches covered | 90% | 100%, 100% | sign-off `coverage` |
| mutants caught, all benches | 85% of 30, 70% of 20 in control | top 100%, 95%; tile 100%, 100% | sign-off `mutants` |
| mutants caught, main testbench alone | as above, at a release | top 100%, 95%; tile 100%, 75% | `signoff run --release` |
| scan shift through every chain | all chains | tile 4 of 4, top 41 of 41 | `make check-scan`, `make check-scan-top` |
| hand-off views against the layout | LEF equal to the DEF; Liberty within 5% or 0.5% of the period of flat timing | both pass at SS and FF | `make check-handoff-lef`, `make check-handoff-timing` |

The power figures are standard-cell power of the testbench's workload (four channels live in
NRZ), partial (channels 0 and 1) and idle (all muted) runs on the routed netlists of both
levels, at TT with the parasitics that sign-off extracted, the tiles' joined to the top's at
the tile pins so that every net is annotated ([power report](doc/power.rst)).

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
- The SRAM paths and the top's hold cells are reported on sign-off's parasitics (run records).
- The layout tool's own commands stand in `tools/layout_hooks.tcl`, so the layout scripts keep
  to OpenROAD's commands.

## Building and testing

The test command, which CI runs from a clean clone, is:

    make ci

It runs the model's checks, compares the committed cases with their generators, runs the
testbenches, coverage and mutants at both levels through the sign-off command, checks the
latency and the four-state reset behaviour, takes the tile through placement with its
equivalence proofs, checks the placed tile against its floorplan and scan targets, and runs
early sign-off at both levels. It took 13 minutes from a clean clone with an empty HOME.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the whole sign-off of
each, tile first, then the top's views, flat timing, the project's own checks and the hand-off
set; it took 79 minutes. `make tile-signoff` and `make top-signoff` do one level, and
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
