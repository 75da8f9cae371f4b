# Atitlanis-DENC

The DENC is the digital encoder of a four-channel RF-sampling DAC. Each channel takes eight
16-bit samples per 1.0 GHz cycle, delays them by up to 127 cycles in an SRAM alignment
buffer, equalizes the DAC's sinc droop with a 9-tap symmetric FIR, and encodes every sample
into a 77-bit segmented code (63 unary, 8 binary and 6 glitch-correction bits). It is
hardened in ASAP7 as a hard macro of two levels: `denc_tile`, placed eight times, two per
channel, and `denc_top` with the feeders, the eight SRAMs, channel control and the APB
register file.

![placed tile](doc/images/denc_tile_place.png)

**Status: not signed off.** Both levels are at full size through placement. Clock tree,
routing, GDS and sign-off are in progress. The figures below come from the runs and commits
named beside them.

## Targets and results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| dac_clk at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | WNS >= 0 | tile placed: +2.1 ps (estimate, ideal clocks, placement parasitics) | `make tile-place` | 131442f |
| code words per cycle | 32 | 32 | bench, test=workload | cc9542f |
| latency at D = 0 | at most 22 cycles | 16 | bench, test=workload | cc9542f |
| tile cells at first synthesis | about 26,000 | 16,956 (TAPS = 9, nearest) | `make tile-synth` | cc9542f |
| top's own cells at first synthesis | about 12,000 | 12,910 | top synthesis | 45d0f8e |
| SLVT share | at most 35% | tile 15.7% after placement | `make tile-place` | 131442f |
| flops behind clock gates | at least 90% | tile 99.6%, top 98.8% (synthesized netlists) | synthesis | 45d0f8e |
| tile utilization | 57% | 60.1% after placement (57% before the scan swap and repair) | `make tile-place` | 131442f |
| mutants caught | 85% of 30, 70% of 20 control | 100%, 90% (top bench) | `signoff --only mutants` | cc9542f |
| RTL lines and branches covered | 90% | 100%, 100% | `signoff --only coverage` | 131442f |
| idle and partial power against full load | at most 15% and 60% | not measured yet | | |
| static IR drop, both levels added | at most 3% | not measured yet | | |
| top utilization | 52% | not measured yet | | |

## Closed and open

Closed:

- Specification, interface description and review table (`doc/`).
- Bit-exact cycle-level reference model and its cases (`model/`, `tests/cases/`).
- RTL of both levels at full size, with the project's own two-port SRAM model.
- Self-checking testbench: all ten runs pass at both levels; coverage and mutants pass.
- Tile synthesis, equivalence proofs, floorplan, scan swap and placement within the target.

Open, each listed in `signoff/pending` with its figure:

- Top floorplan and placement with the tile's abstract.
- Scan stitching, clock trees, routing, GDS and the whole sign-off of both levels.
- Flat timing across the hierarchy, scan shift simulation, power ratios and IR drop.

## Building and testing

The test command, which CI runs from a clean clone, is:

    make ci

It runs the model's checks, compares the committed cases with their generator, runs the
testbench, coverage and mutants at both levels through the sign-off command, takes the tile
through placement with its equivalence proofs, runs early sign-off on the placed tile and
checks the placed tile against its floorplan and scan targets.

The project needs the installed sign-off command `signoff`, which judges every level, and
the tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs
each step. `build/` holds every result and is never committed.

| folder | contents |
|---|---|
| `rtl/` | RTL of both levels and the wrappers |
| `sim/` | simulation model of the SRAM macro |
| `model/` | reference model, case generator and the model's checks |
| `tb/` | testbench |
| `tests/cases/` | testbench cases written by the model |
| `sdc/` | constraints by level and mode |
| `flow/` | floorplan, power grid, placement and check scripts by level |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | run table and records |
| `doc/` | plan, interface, integration notes and review table |
