# Atitlanis-DENC

The DENC is the digital encoder of a four-channel RF-sampling DAC. Each channel takes eight
16-bit samples per 1.0 GHz cycle (1.25 GHz in the speed grade of release 2.0), delays them by up to 127 cycles in an SRAM alignment buffer,
equalizes the DAC's sinc droop with a 9-tap symmetric FIR, and encodes every sample into a 77-bit
segmented code (63 unary, 8 binary and 6 glitch-correction bits), 32 code words a cycle. Each
channel has its own glitch-correction weights. It is hardened in ASAP7 as a hard macro of two
levels: `denc_tile`, placed eight times, two per channel, and `denc_top` with the feeders, the
eight SRAMs, channel control and the APB register file.

![routed top](doc/images/denc_top_route.png)

**Status.** The current release is 1.5, commit ed6fcb5, signed off at 1.0 GHz. It adds the
configuration lock (LOCK at 0x00C) as a metal-only ECO on the routed, signed-off top of release
1.4. The figures of the first table come from the run record "Release 1.5" (one `make signoff`
from a clean clone of 2175ffe, whose every input equals the release's). Main no longer builds
1.5, which is rebuilt from its own commit, as every release is.

**Speed grade 1.25 GHz (release 2.0).** Main holds the 0.8 ns grade. The lock is folded into
the RTL, and the RTL is re-pipelined to 19 cycles. After the freeze the commit handshake was
repaired, so that a commit pending at a dac reset is no longer lost (design review G5), and
both levels were laid out and signed off again from the changed sources. The figures of the
second table come from that run, on commit dc1f6a4 (run record "Commit across a dac reset"):

- The tile is SIGNOFF OPEN. Its only open checks are the locked tile testbench `denc_tile_tb`,
  which models the 1.5 tile's 16 stages, and the tile's mutants, which that bench stops.
- The top is SIGNOFF OPEN with power, IR and levels open. The locked bench clocks `apb_clk` at
  ten `dac_clk` periods, which is 8 ns at 0.8 ns, so sign-off cannot judge the top's power and
  drop.
- The top's last stage is now a scripted setup ECO on the routed database, planned at SS and
  checked for hold at FF on sign-off's own parasitics, because the hold repair before it runs at
  FF alone.
- Flat timing in shift had been recorded from the `dac_clk` group alone. Its report now names
  the worst path of every session (design review G6).
- The interface description gives `apb_clk` a range (Top ports). Within it a dac reset keeps
  every commit that is still pending when `dac_rst_n` falls; the design plan (Commit) derives it.
- The hand-off set passes its checks. Its reference registers are now picked from sign-off's
  records of every corner, since the one picked at SS lay 5.3 ps from the mean at FF.
- Both levels route without violations. The top's global route leaves 125 tracks of overflow.
- The outlines and pins are those of the freeze (commit cf54d2f): tile 96.66 x 69.66 um
  (6,733.3 um2), top 863.298 x 130.680 um (112,815.8 um2).

`signoff/pending` lists every open item. Closure and release 2.0 come next.

## Targets and results

### Release 1.5 at 1.0 GHz

The make targets in the last column are those of release 1.5's commit.

| target | limit | 1.5 | 1.4 | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS, release too, for the tile and the ECO | tile, 1.4 top and ECO SIGNOFF PASS; release: tile and ECO | tile and top SIGNOFF PASS, release too | `signoff run signoff/denc_tile.toml`, `signoff/denc_top.toml`, `signoff/denc_top_config_lock.toml` |
| frozen against the 1.4 top | 0 cells added, removed, resized or moved; base layers, M8, M9, V7, V8 unchanged | 0, 0, 0, 0; unchanged | | sign-off `frozen`, `goals` |
| nets rerouted | at most 53, derived before the route (27 touched nets, 1.93 a net) | 27, the touched nets alone | | sign-off `goals`; run record "Configuration lock ECO" |
| outline, pins, both LEFs | those of 1.4 | equal line for line | those of 1.3 | `make cl-check-lef`, hand-off LEFs |
| setup at SS 0.63 V 100 C, 1.0 GHz, 5% OCV, 30 ps uncertainty | >= 0 | tile +26.7 ps, top +153.7 ps (`apb_prdata[0]`) | tile +26.7 ps, top +176.7 ps | sign-off `slack` |
| hold at FF, func and shift, 10 ps uncertainty | at least +5 ps | tile +6.3 ps, top +8.7 ps | tile +6.3 ps, top +8.6 ps | sign-off `slack` |
| flat timing, top with eight routed tiles, sign-off's SPEF | >= 0, hold at least +5 ps | setup +26.8 ps (func SS), +104.0 ps (shift SS); hold +6.3 ps (FF) | +26.8 ps, +188.0 ps; +6.3 ps | `make top-flat` |
| SRAM paths, estimates on the typical view | >= 0 | setup +221.6 ps (SS), hold +10.2 ps (FF) | +221.8 ps, +10.2 ps | `make top-sram-timing` |
| hold cells | not above 1.4's, or explained | tile 437; top 989 and 34 sized (ECO added none) | tile 437; top 989 and 34 sized | `make tile-hold-cells`, `make top-hold-cells` |
| code words per cycle, latency at D = 0 | 32, at most 22 cycles | 32, 16 | 32, 16 | bench; `make check-latency` |
| static IR drop, tile and top | 1% and 2% | 0.63%; VDD 1.56%, VSS 1.31% | 0.63%; VDD 1.56%, VSS 1.31% | sign-off `ir` |
| IR drop of both levels added | at most 3% | 2.19% | 2.19% | `make check-ir-sum` |
| top's own cells, full-load window, like for like | at most 0.5% over 1.4's 16.83 mW | 16.83 mW (16.829, +0.0%) | 16.83 mW | `make check-power-ratios` |
| eight tiles, same window | unchanged | 98.84 mW | 98.84 mW | `make check-power-ratios` |
| idle and two of four channels against full load, steady windows | at most 15% and 60% | 2.3%, 52.5% | 2.3%, 52.5% | `make check-power-ratios` |
| flops behind clock gates | at least 90% | tile 99.7%, top 98.8% | tile 99.7%, top 98.8% | `make check-gated` |
| SLVT share of cells | at most 35% | tile 11.2%, top 1.3% | tile 11.2%, top 1.3% | `make check-vt` |
| channels between tiles | at most 10 um | 9.996 um | 9.996 um | `make check-floorplan-top` |
| spare cells | used cells named | top: 15 in use in `spare_c18` (the LOCK flop, its gate, 13 gates); 465 free, 19 clusters untouched; tile: none in use | none in use | `make check-spare-distance` |
| scan shift through every chain | all chains | tile 4 of 4, top 41 of 41, LOCK on chain 40 | 4 of 4, 41 of 41 | `make check-scan`, `make check-scan-top` |
| four-state reset | no control output unknown, LOCK known | pass on the ECO netlist, LOCK reads 0; fails on a mapping without the reset term | pass | `make cl-reset4`, `make cl-reset4-fault` |
| equivalence | nothing undecided | ECO netlist equal to the resynthesized patched RTL, 6 of 6 | | sign-off `equiv`, `rtl` |
| RTL lines and branches covered | 90% | 100%, 100% (patched RTL) | 100%, 100% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 100%, 95% (default draw); seeds 2 to 4 reach the lock (five mutants, all caught); hand mutants of the lock 17 of 17 | 100%, 95% | sign-off `mutants`; `make cl-mutants` |
| hand-off reference registers | within 5 ps of sign-off's mean | `dac_clk` -0.1 ps at SS (1.4 release: +23.3 ps) | +23.3 ps | `make check-handoff-references` |
| hand-off views against the layout | LEF equal to the DEF, Liberty within 5% or 0.5% of the period of flat timing | both pass at SS and FF | both pass | `make check-handoff-lef`, `make check-handoff-timing` |

### Speed grade 1.25 GHz, after the commit repair (commit dc1f6a4)

| target | limit | tile | top | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | OPEN: coverage, mutants (locked `denc_tile_tb`) | OPEN: power, ir (locked bench's `apb_clk`), levels | `make signoff` |
| setup at SS, 0.8 ns, 5% OCV, 30 ps uncertainty | >= 0 | +30.2 ps | +0.9 ps (`smp_data[124]` into channel 0's input register) | sign-off `slack` |
| hold at FF, func and shift | >= 0, aim +5 ps | +6.9 ps | +5.7 ps | sign-off `slack` |
| flat timing, func | >= 0 | | setup +0.8 ps (SS), hold +5.7 ps (FF) | `make top-flat` |
| flat timing, shift | >= 0 | | setup +109.2 ps (SS, `coef[6]` into `chan[2]`'s `restart_q` under the 640 ps bound), hold +5.7 ps (FF) | `make top-flat` |
| SRAM paths, estimates on the typical view | >= 0 | | setup +186.5 ps (write data, SS), hold +10.4 ps (read address, FF) | `make top-sram-timing` |
| static IR drop | 1% and 2% | 0.87% | not judged | sign-off `ir` |
| full-load power of the cells, steady window | | 20.74 mW a tile | 187.81 mW (tiles 165.92, top's own 21.90) and 30 mW of SRAMs | `make check-power-ratios` |
| idle and two of four channels | at most 15% and 60% | | 2.2%, 52.3% | `make check-power-ratios` |
| flops behind clock gates | at least 90% | 99.7% | 98.4% | `make check-gated` |
| SLVT share of cells | at most 35% | 12.9% | 10.0% | `make check-vt` |
| utilization, channels | 57%, 52%; at most 10 um | 57.00% at the floorplan | 53.04%; 9.996 um | floorplan; `make check-floorplan-top` |
| latency at D = 0, codes a cycle | at most 22, 32 | | 19, 32 | bench; `make check-latency` |
| scan outputs of the RTL, before stitching | tied low | | 0 in every sample; fails with a tile's tie-off at `4'b0001` | `make check-scan-tied` |
| RTL lines and branches covered | 90% | | 100%, 100% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | not judged (locked `denc_tile_tb`) | 100%, 95% | sign-off `mutants` |
| hold cells and cells sized for hold | | 246 and 99 | 1,051 and 76 (1,029 on `smp_*`) | `make tile-hold-cells`, `make top-hold-cells` |

The first full pass at 0.8 ns (commit 7d28886) read tile +29.1 / +3.8 ps and top +2.2 / +7.1
ps, with 148 tracks of global-route overflow (run record "First full pass at 0.8 ns").

Power is standard-cell power at TT over each run's steady window, on the routed netlists and
sign-off's parasitics of both levels (power report). Figures resting on the SRAM's typical-only
view are estimates.

## What stays open in the 1.25 GHz grade

- The locked `denc_tile_tb` holds a reference of the 1.5 tile's 16 stages and fails on the
  19-stage tile, and with it the tile's coverage and mutants checks. The tile's other locked
  bench passes every run with vectors of the 19-stage model.
- The top's power and IR drop are not judged by sign-off (the locked bench's `apb_clk` at
  8 ns), so the top's drop at 1.25 GHz is unknown and the IR-sum check fails for want of it.
  The denser M8 and M9 straps are not yet judged against their aim of 15% less drop.
- The top's global route leaves 125 tracks of overflow, though the router ends clean.
- Top setup is +0.9 ps, on channel 0's `smp_*` input registers. Their paths lie in a narrow
  window between setup at SS and hold at FF (1,029 hold cells on `smp_*`), and the setup ECO
  closes them with a picosecond to spare. The hold repair before it still runs at FF alone.
- The top's layout does not repeat exactly. Three runs from the same placement gave three
  layouts after the clock tree (sign-off before the setup ECO -27.7, -84.1 and -11.2 ps). Two
  runs of the tree stage alone on a quiet machine wrote the same database, and the figures
  above come from the third run, made alone from that tree. What varies is not found.
- Full-load power of the cells rose 62% over 1.5 (187.81 against 115.67 mW), against the plan's
  40 to 45%.
- A control mutant of the tile (its reset inverted in the datapath gate's enable) is set aside
  by sign-off's rule in some runs and counted as a survivor in others (the final run: set
  aside, 95% of control mutants against 70%). It only clocks the datapath while muted and
  stops it in reset, where every word is held, so we know of no output that it changes.
- The frozen outlines are not yet goals of the specification's limits.
- `make signoff` stops at the IR-sum check (above), after which `make handoff` builds the
  hand-off set. It signs off the top twice: once on the hold-repaired layout for the setup ECO
  (parasitics and slack alone, `build/signoff-eco/`), then on the final layout.

## What stays open in release 1.5

- The worst setup path of the top is now the APB read of bit 0 at +153.7 ps (1.4: +176.7 ps,
  a `dac_clk` path): the spare AO221 and buffer add about 90 ps to it, against an output budget
  of 4.5 ns a side. The flow's own report reads it 43 ps worse than sign-off.
- The lock's mapping check is a simulation of 65,536 lanes; the proof is sign-off's `equiv`.
  No test pattern set was generated for the ECO netlist; scan shift alone is simulated.
- Spare flops are clocked on every edge: a gate's enable stays tied high, since a gate opened on
  some edges leaves its second flop holding, which sign-off's equivalence cannot decide. LOCK
  holds through its D path.
- A `dac_clk` fix with a top spare gate (moving its clock pin to a `dac_clk` leaf net) has not
  been exercised by any run (integration notes, Spare cells).
- For a later base-layer release: the top's 973 hold cells on `smp_*` (the AND gate each sample
  bit passed moved behind its register in 1.4), and the top spare cluster in the `code_out`
  strip near few logic cells (largest distance to a spare cell 70.3 um).
- The flow reads some `scan_out` ports up to 27.6 ps better in hold than sign-off, through the
  router's extraction; the same gap stays on `scan_in`.
- Mutant survivors that change no output: an SRAM read enable stuck at 1 (seeds 1 and 2), and
  `fetch_live` (default draw).
- Unchanged: bump positions, the SRAM's typical-only view (its figures are estimates), and the
  tile's control mutants at 75% by the main testbench.

## Build and test

The test command, which CI runs from a clean clone, is:

    make ci

It runs the model's checks, compares the committed cases with their generators, runs the
testbenches, coverage and mutants at both levels through the sign-off command, checks the
latency, the four-state reset and the RTL's scan tie-offs, takes the tile through placement
(spare cells included) with its equivalence proofs, floorplan and scan checks, and runs early
sign-off at both levels.

`make signoff` builds both levels of the 0.8 ns grade from a clean checkout to GDS and signs
them off, the tile first, then runs flat timing, the hold-cell and SRAM reports, the project's
own checks and the hand-off set in `build/handoff/`. `make tile-group-slack` and
`make top-group-slack` compare the flow's setup slack with sign-off's by group of paths.

The installed `signoff` command is the project's sign-off and judges every level. The other tools
and the step each runs are listed in [Tools](tools/README.rst), and `tools/` holds every file
specific to them. `build/` holds every result and is never committed.

## Releases

The [Release notes](doc/releases.rst) give the changes, figures, open items and rebuild of each:

- 1.5, commit ed6fcb5 (built from 2175ffe): configuration lock, as a metal-only ECO on the 1.4 top
- 1.4, commit f553936 (built from 23ca678): weights in the sources, spare cells, 1.3's open items fixed
- 1.3, commit 7c924e7 (built from 61d1df8): per-channel glitch weights, as an ECO on 1.2
- 1.2, commit 2e1cc30: power recovery of the tile and the top's clock tree
- 1.1, commit ab086e4: the top's hold cells recovered
- 1.0, commit 2d0d50f: first signed-off release

Each is rebuilt from a clean clone of its commit, with the specification's locked limits beside
it, by `make signoff` and then `signoff run --release` on each sign-off configuration (for 1.3
the tile's and `signoff/denc_top_channel_weights.toml`, for 1.5 the tile's and
`signoff/denc_top_config_lock.toml`). `make signoff` at a release commit rebuilds that release
alone: 1.5's rebuilds 1.4's databases as the start of its ECO, and 1.4 and earlier are rebuilt
from their own commits.
