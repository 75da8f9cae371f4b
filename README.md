# Atitlanis-DENC

The DENC is the digital encoder of a four-channel RF-sampling DAC. Each channel takes eight
16-bit samples per 1.0 GHz cycle, delays them by up to 127 cycles in an SRAM alignment
buffer, equalizes the DAC's sinc droop with a 9-tap symmetric FIR, and encodes every sample
into a 77-bit segmented code (63 unary, 8 binary and 6 glitch-correction bits), 32 code words
a cycle. It is hardened in ASAP7 as a hard macro of two levels: `denc_tile`, placed eight
times, two per channel, and `denc_top` with the feeders, the eight SRAMs, channel control and
the APB register file.

![routed top](doc/images/denc_top_route.png)

**Status: signed off.** Both levels pass their whole sign-off (SIGNOFF PASS) on layouts built
by `make signoff` from a clean clone of commit 27a6b79, and nothing is pending. The figures
below come from those runs unless a row names another. The RTL is frozen at commit bcdae81.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS | `signoff run signoff/denc_tile.toml` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, `levels` included | `signoff run signoff/denc_top.toml` |
| setup at SS 0.63 V 100 C, 1.0 GHz, 5% OCV, 30 ps uncertainty | >= 0 | tile +31.1 ps, top +135.4 ps | sign-off `slack` |
| hold at SS and FF, 10 ps uncertainty | >= 0 | tile +4.9 ps, top +10.5 ps (FF) | sign-off `slack` |
| flat timing, top with eight routed tiles | >= 0 | setup +30.9 ps (SS), hold +8.9 ps (FF), func and shift | `make top-flat` |
| code words per cycle | 32 | 32 | bench, `test=workload` |
| latency at D = 0 | at most 22 cycles | 16 | bench, `test=workload`; `make check-latency` |
| static IR drop, tile | 1% | 0.75% | sign-off `ir` |
| static IR drop, top | 2% | VDD 1.84%, VSS 1.39% | sign-off `ir` |
| IR drop of both levels added | at most 3% | 2.59% | `make check-ir-sum` |
| idle power against full load | at most 15% | 5.8% (5.43 of 92.85 mW) | `make check-power-ratios` at 13f6d3a |
| two of four channels against full load | at most 60% | 47.0% (43.62 of 92.85 mW) | `make check-power-ratios` at 13f6d3a |
| flops behind clock gates | at least 90% | tile 99.7%, top 98.8% | `make check-gated` |
| SLVT share of cells | at most 35% | tile 13.8%, top 6.6% | `make check-vt` |
| tile utilization | 57% | 57% at the floorplan, 62.1% routed | floorplan, sign-off `placement` |
| top utilization | 52% | 52% of the core at the floorplan, 53.5% routed | floorplan, sign-off `placement` |
| top outline | from 52% | core 769.99 x 115.29 um, die 769.99 x 115.83 um = 89,188 um2 | design plan, Floorplan |
| channels between tiles | at most 10 um | 9.996 um | `make check-floorplan-top` |
| tile cells | about 26,000 | 16,956 synthesized (TAPS = 9, the nearest), 19,501 placed | `make tile-synth`, sign-off |
| cells of all levels | about 220,000 with eight SRAMs | 182,480 placed (8 x 19,501 + 26,472), 150,143 logic cells | sign-off `placement`, `size` |
| top's own cells | about 12,000 | 15,065 synthesized, 26,472 placed with port, clock and hold buffers | `make top-synth`, sign-off |
| RTL lines and branches covered | 90% | 100%, 100% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | top 100%, 95%; tile 100%, 90% (75% by the top's bench alone) | sign-off `mutants` |
| scan shift through every chain | all chains | tile 4 of 4, top 41 of 41 | `make check-scan`, `make check-scan-top` |

The power ratios are standard-cell power of the testbench's workload (four channels live in
NRZ), partial (channels 0 and 1) and idle (all muted) runs on the routed netlists of both
levels, at TT with the parasitics that sign-off extracted, the tiles' joined to the top's at
the tile pins so that every net is annotated (see the [power report](doc/power.rst)). The SRAM's
timing view is typical only, so its paths are timed with a 10% derate and reported on their own
as estimates (`make top-sram-timing`), and its power is the 3 mW that sign-off adds for each.

The tile is tested through the top by the main testbench and alone by two testbenches of its
own, which the tile's sign-off runs as extra benches. At a release only the main testbench
counts, and the tile's control mutants then read 75% (15 of 20), still above the 70% bar.

## Closed and open

Closed:

- Specification, interface, review table (every finding covered by a passing test or run),
  integration and verification notes (`doc/`).
- Bit-exact cycle-level reference model and its cases (`model/`, `tests/cases/`), and a
  reference of the tile alone with its vectors.
- RTL of both levels at full size, the project's own two-port SRAM model, RTL freeze.
- Self-checking testbench: ten runs pass at both levels, on RTL and netlists. Two testbenches
  of the tile alone.
- Both levels from synthesis to GDS and hand-off views, with scan chains, clock trees, the
  power grid, flat timing and the project's own checks, all rebuilt by `make signoff`.
- Static IR drop of the top: the core starts two rows above the south edge, where the
  `code_out` pins had kept the grid's M5 straps off the edge rail (VSS 3.80% before, 1.39%
  now; VDD is the worst rail at 1.84%).
- The layout tool's own commands stand in `tools/layout_hooks.tcl`, so the layout scripts
  keep to OpenROAD's commands.
- The top's clock tree stage repeats exactly at a fixed thread count (three runs, one DEF).

Open:

- The package's bump positions are not specified, so sign-off feeds each supply over all of its
  M9 straps.
- The top's 2,518 hold cells, 932 of them at the sample inputs, could be reduced (run record
  "Hold cells of the top"); that recovery is later work.
- Control mutants that change no output survive: two in the tile's lane 2 and 3 clock-gate
  enable (power only) and, at the top, a feeder's `fetch_live` kept through the restart edge
  (verification notes, Coverage and mutants).

## Building and testing

The test command, which CI runs from a clean clone, is:

    make ci

It runs the model's checks, compares the committed cases with their generators, runs the
testbenches, coverage and mutants at both levels through the sign-off command, checks the
latency and the four-state reset behaviour, takes the tile through placement with its
equivalence proofs, checks the placed tile against its floorplan and scan targets, and runs
early sign-off at both levels. It took 14 minutes from a clean clone with an empty HOME.

`make signoff` rebuilds both levels from a clean checkout to GDS and hand-off views, runs the
whole sign-off of each, tile first, then flat timing and the project's own checks; it took
100 minutes. `make tile-signoff` and `make top-signoff` do one level, and `make checks`
runs the project's own checks on the latest layouts.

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
| `tests/cases/` | testbench cases and tile vectors written by the references |
| `sdc/` | constraints by level and mode |
| `flow/` | floorplan, power grid, placement, clock, routing and check scripts by level |
| `checks/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | run table, records and the recorded sign-off figures |
| `doc/` | plan, interface, integration and verification notes, review table |
