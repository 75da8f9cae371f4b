# Atitlanis-DENC

The DENC is the digital encoder of a four-channel RF-sampling DAC. Each channel takes eight
16-bit samples per 1.0 GHz cycle, delays them by up to 127 cycles in an SRAM alignment
buffer, equalizes the DAC's sinc droop with a 9-tap symmetric FIR, and encodes every sample
into a 77-bit segmented code (63 unary, 8 binary and 6 glitch-correction bits), 32 code words
a cycle. It is hardened in ASAP7 as a hard macro of two levels: `denc_tile`, placed eight
times, two per channel, and `denc_top` with the feeders, the eight SRAMs, channel control and
the APB register file.

![routed top](doc/images/denc_top_route.png)

**Status: not signed off.** The tile signs off (SIGNOFF PASS). The top passes every check of its whole sign-off, `levels` included, but one: static IR drop on VSS in its bottom row, which is listed as open. The figures below come from the runs and commits named beside them.
The RTL is frozen at commit bcdae81.

## Targets and results

Sign-off runs are whole runs of the `signoff` command on layouts built from a clean clone of
commit 555397c, with the locked limits beside it.

| target | limit | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed | `signoff run signoff/denc_tile.toml` |
| top sign-off | SIGNOFF PASS | 28 checks passed, `ir` failed (VSS), listed in `signoff/pending` | `signoff run signoff/denc_top.toml` |
| setup at SS 0.63 V 100 C, 1.0 GHz, 5% OCV, 30 ps uncertainty | >= 0 | tile +31.1 ps, top +49.0 ps | sign-off `slack` |
| hold at SS and FF, 10 ps uncertainty | >= 0 | tile +4.9 ps, top +9.6 ps (FF) | sign-off `slack` |
| flat timing, top with eight routed tiles | >= 0 | setup +30.9 ps (SS), hold +8.9 ps (FF), func and shift | `make top-flat` |
| code words per cycle | 32 | 32 | bench, `test=workload` |
| latency at D = 0 | at most 22 cycles | 16 | bench, `test=workload`; `make check-latency` |
| static IR drop, tile | 1% | 0.75% | sign-off `ir` |
| static IR drop, top | 2% | VDD 1.56%, VSS 3.80% (bottom row) | sign-off `ir` |
| IR drop of both levels added | at most 3% | 4.55% (fails with the top's VSS) | `make check-ir-sum` |
| idle power against full load | at most 15% | 6.0% (5.6 of 93.7 mW, estimate) | `make check-power-ratios` |
| two of four channels against full load | at most 60% | 47.0% (44.0 of 93.7 mW, estimate) | `make check-power-ratios` |
| flops behind clock gates | at least 90% | tile 99.7%, top 98.8% | `make check-gated` |
| SLVT share of cells | at most 35% | tile 13.8%, top 2.3% | `make check-vt` |
| tile utilization | 57% | 57% at the floorplan, 62.1% routed | floorplan, sign-off `placement` |
| top utilization | 52% | 52% at the floorplan, 53.6% routed | floorplan, sign-off `placement` |
| channels between tiles | at most 10 um | 9.996 um | `make check-floorplan-top` |
| tile cells | about 26,000 | 16,956 synthesized (TAPS = 9, the nearest), 19,501 placed | `make tile-synth`, sign-off |
| cells of all levels | about 220,000 with eight SRAMs | 183,994 placed (8 x 19,501 + 27,986), 150,143 logic cells | sign-off `placement`, `levels` |
| top's own cells | about 12,000 | 15,065 synthesized, 27,986 placed with port, clock and hold buffers | `make top-synth`, sign-off |
| RTL lines and branches covered | 90% | 100%, 100% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | top 100%, 90%; tile 100%, 75% | sign-off `mutants` |

The power ratios are standard-cell power of the testbench's workload, partial and idle runs on
the routed netlists of both levels, with the parasitics that sign-off extracted at TT. About
3,700 drivers were left without parasitics in the hierarchical link, so they are estimates. The
SRAM's timing view is typical only, so its paths are timed with a 10% derate.

## Closed and open

Closed:

- Specification, interface, review table (every finding covered by a passing test or run),
  integration and verification notes (`doc/`).
- Bit-exact cycle-level reference model and its cases (`model/`, `tests/cases/`).
- RTL of both levels at full size, the project's own two-port SRAM model, RTL freeze.
- Self-checking testbench: ten runs pass at both levels, on RTL and netlists.
- Both levels from synthesis to GDS and hand-off views, with scan chains, clock trees, the
  power grid, flat timing and the project's own checks.

Open:

- Static IR drop of the top on VSS: 3.80% against 2%, on the rail of the bottom row, which lies on the die edge and is joined to the grid only in two places. It moves with where hold buffers land (an earlier build read 1.77%). The cure is in the top's grid or floorplan, and the top must then be signed off again. The IR sum of both levels (4.55% against 3%) follows from it.
- Three commands in the top's layout scripts are the layout tool's own rather than OpenROAD's
  (`set_signoff_parts` in `flow/denc_top/setup.tcl`, `repair_routed_timing` in
  `detail_route.tcl` and `eco.tcl`, `set_opt_config -keep_port_buffers` in `eco.tcl`), so
  the top's flow is not yet portable to another layout tool.
- The package's bump positions are not specified, so sign-off feeds each supply over all of its
  M9 straps.
- The clock tree stage of the top does not repeat exactly from run to run.

## Building and testing

The test command, which CI runs from a clean clone, is:

    make ci

It runs the model's checks, compares the committed cases with their generator, runs the
testbench, coverage and mutants at both levels through the sign-off command, checks the
latency and the four-state reset behaviour, takes the tile through placement with its
equivalence proofs, checks the placed tile against its floorplan and scan targets, and runs
early sign-off at both levels. It takes about 12 minutes.

`make tile-signoff` and `make top-signoff` rebuild each level to GDS and run its whole
sign-off, tile first. `make checks` runs the project's own checks on the latest layouts.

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
| `flow/` | floorplan, power grid, placement, clock, routing and check scripts by level |
| `checks/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | run table, records and the recorded sign-off figures |
| `doc/` | plan, interface, integration and verification notes, review table |
