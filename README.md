# Atitlanis-DENC

The DENC is the digital encoder of a four-channel RF-sampling DAC. Each channel takes eight
16-bit samples per 1.0 GHz cycle, delays them by up to 127 cycles in an SRAM alignment buffer,
equalizes the DAC's sinc droop with a 9-tap symmetric FIR, and encodes every sample into a 77-bit
segmented code (63 unary, 8 binary and 6 glitch-correction bits), 32 code words a cycle. Each
channel has its own glitch-correction weights. It is hardened in ASAP7 as a hard macro of two
levels: `denc_tile`, placed eight times, two per channel, and `denc_top` with the feeders, the
eight SRAMs, channel control and the APB register file.

![routed top](doc/images/denc_top_route.png)

**Status.** Release 1.4 is commit f553936, signed off at both levels with every target met. It is
a new base-layer build: the per-channel weights of 1.3 are in the sources, both levels carry
spare cells for metal fixes, and the open items of 1.3 are fixed at their causes. The outlines,
pins and the tile's abstract are those of 1.3. The 1.4 column comes from the run record
"Release 1.4" (one `make signoff` from a clean clone of 23ca678, whose every input equals the
release's, then `signoff run --release` at both levels); the 1.3 column from "Release 1.3".

## Targets and results

| target | limit | 1.4 | 1.3 | run |
|---|---|---|---|---|
| sign-off, tile and top | SIGNOFF PASS, release too | both SIGNOFF PASS, release too | SIGNOFF PASS (top as an ECO) | `signoff run signoff/denc_tile.toml`, `signoff/denc_top.toml` |
| outline goals | tile at most 5,215 um2, top at most 89,200 um2 | 5,209.4 um2, 89,187 um2 | 5,209.4 um2, 89,187 um2 | sign-off `goals` |
| pins and abstract | those of 1.3 | every signal pin of both levels equal to 1.3's | | `make check-handoff-lef`, run record "Release 1.4" |
| setup at SS 0.63 V 100 C, 1.0 GHz, 5% OCV, 30 ps uncertainty | >= 0 | tile +26.7 ps, top +176.7 ps | tile +39.0 ps, top +69.8 ps | sign-off `slack` |
| top's worst path at SS | not the sample-valid fan-out | +176.7 ps, `chan[1]` mode into tile 2; APB read path +247.7 ps | +69.8 ps, `smp_valid[3]` into channel 3; read path +70.1 ps | run record "Input stage of the feeder in release 1.4" |
| hold at FF, func and shift, 10 ps uncertainty | at least +5 ps | tile +6.3 ps, top +8.6 ps | tile +6.9 ps, top +6.5 ps | sign-off `slack` |
| flat timing, top with eight routed tiles, sign-off's SPEF | >= 0, hold at least +5 ps | setup +26.8 ps (SS), hold +6.3 ps (FF), func and shift | setup +26.1 ps, hold +6.9 ps | `make top-flat` |
| SRAM paths, estimates on the typical view | >= 0 | setup +221.8 ps (SS), hold +10.2 ps (FF) | setup +207.1 ps, hold +8.2 ps | `make top-sram-timing` |
| hold cells | not above 1.3's (tile 371, top 570), or each increase explained by its paths | tile 437 (134 and 303 sized); top 989 and 34 sized, 973 of them on `smp_*` (explained below) | tile 371 (301 and 70 sized); top 570 and 36 sized | `make tile-hold-cells`, `make top-hold-cells` |
| WEIGHT(c) clock | within the spread of the other APB register groups | WEIGHT(c) groups 230.5 to 231.4 ps against 220.5 to 233.9 ps of the others (final layout, FF); APB port skew 6.1 ps at SS | WEIGHT(1) 16.3 ps after the APB mean | top clock report |
| STA-3438 in the flow, flat timing and reports | none | none in 45 logs | in every stage from the tree on | run record "Output hold budgets of the top in release 1.4" |
| code words per cycle | 32 | 32 | 32 | bench, `test=workload` |
| latency at D = 0 | at most 22 cycles | 16 | 16 | bench; `make check-latency` |
| static IR drop, tile and top | 1% and 2% | 0.63%; VDD 1.56%, VSS 1.31% | 0.62%; VDD 1.54%, VSS 1.14% | sign-off `ir` |
| IR drop of both levels added | at most 3% | 2.19% | 2.17% | `make check-ir-sum` |
| eight tiles, full load with 1.2's weights in every channel, window | at most 1% over 98.35 mW | 98.84 mW (+0.5%); 98.56 mW without spare cells | 98.35 mW | `make check-power-ratios` |
| top's own cells, same workload | at most 1% over 17.13 mW | 16.83 mW (-1.7%); 16.82 mW without spare cells | 17.13 mW | `make check-power-ratios` |
| spare cells' power, full load | stated | 0.035 mW a tile, 0.009 mW at the top (clock of the spare gates and flops; leakage under 0.001 mW) | | `make power-classes` |
| full load with a weight pair of its own in each channel | reported | 115.71 mW (tiles 98.92, top 16.79) | 115.53 mW | `make check-power-ratios` |
| idle against full load, steady windows | at most 15% | 2.3% | 2.1% | `make check-power-ratios` |
| two of four channels against full load, steady windows | at most 60% | 52.5% | 52.4% | `make check-power-ratios` |
| flops behind clock gates | at least 90% | tile 99.7%, top 98.8%, with and without spare flops | tile 99.7%, top 98.8% | `make check-gated` |
| SLVT share of cells | at most 35% | tile 11.2% (11.3% without spare cells), top 1.3% (1.3% without) | tile 9.7%, top 1.9% | `make check-vt` |
| utilization at the floorplan, fixed outlines | about 57% and 52% | tile 57.05% without and 57.50% with spare cells; top 51.97% and 52.03% | 57%, 52% (sized to them) | floorplan stages |
| spare cells | | tile 8 clusters, 192 cells (1.0% of cells, 0.75% of area); top 20 clusters, 480 cells (1.9%, 1.6%) | | `make check-spare-distance` |
| largest distance from a logic cell to a spare cell | reported | tile 21.9 um, top 70.3 um | | `make check-spare-distance` |
| channels between tiles | at most 10 um | 9.996 um | 9.996 um | `make check-floorplan-top` |
| cells of all levels | about 220,000 with eight SRAMs | 175,753 placed (8 x 18,869 + 24,801), 2,016 of them spare | 175,736 | sign-off `placement` |
| RTL lines and branches covered | 90% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | top 100%, 95% (default draw); 100%, 100% at seed 3, which reaches the weight logic | top 100%, 95% | sign-off `mutants` |
| scan shift through every chain | all chains | tile 4 of 4, top 41 of 41, spare flops included | 4 of 4, 41 of 41 | `make check-scan`, `make check-scan-top` |
| four-state reset | no control output unknown | pass | pass | `make check-reset4` |
| hand-off views against the layout | LEF equal to the DEF, Liberty within 5% or 0.5% of the period of flat timing | both pass at SS and FF | both pass | `make check-handoff-lef`, `make check-handoff-timing` |

Power is standard-cell power at TT over each run's steady window, on the routed netlists and
sign-off's parasitics of both levels (power report, Release 1.4 against 1.3). Figures resting on
the SRAM's typical-only view are estimates.

![spare clusters of the top](doc/images/denc_top_spares.png)

## What stays open

- Hold cells rose at the top, 973 on the sample inputs against 560 in 1.3: the AND gate that
  each sample bit passed ahead of its register moved behind it, and hold repair adds a second
  delay cell on most ports in its place. The tile's hold repair sized 303 buffers into delay
  cells and added 134, where 1.3 added 301 and sized 70.
- Spare flops are clocked on every edge: with the gates' enable tied low, sign-off's
  equivalence check leaves them undecided. At the top they hang on the APB tree, so a fix in
  the `dac_clk` domain moves a gate's clock pin to a `dac_clk` leaf net.
- One top spare cluster lies in the `code_out` strip, near few logic cells, and the top's
  largest distance to a spare cell is 70.3 um, from the scan input buffers on the west edge.
- The flow reads some `scan_out` ports up to 27.6 ps better in hold than sign-off, through the
  router's extraction; every such port keeps 108.5 ps or more at sign-off. The same extraction
  gap stays on `scan_in`.
- The hand-off's `_resolved` constraints name the `dac_clk` reference register that the
  hand-off step picks on the layout without parasitics. On sign-off's parasitics it is clocked
  23.3 ps after the mean at SS (4.3 ps in 1.3), so chip-level timing with those files counts the
  `dac_clk` port budgets from a later clock than sign-off does (integration notes, Hand-off files).
- A survivor of the mutant draw at seed 2, an SRAM read enable stuck at 1, changes no output.
- Unchanged: bump positions, the SRAM's typical-only view (its figures are estimates), the
  `fetch_live` mutant, the tile's control mutants at 75% by the main testbench, and the
  reference register, which the layout tool and sign-off pick each with its own code.

## Build and test

The test command, which CI runs from a clean clone, is:

    make ci

It runs the model's checks, compares the committed cases with their generators, runs the
testbenches, coverage and mutants at both levels through the sign-off command, checks the
latency and four-state reset, takes the tile through placement (spare cells included) with its
equivalence proofs, floorplan and scan checks, and runs early sign-off at both levels.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the whole sign-off of
each, flat timing, the hold-cell and SRAM reports, the project's own checks and the hand-off set
in `build/handoff/`.

The installed `signoff` command is the project's sign-off and judges every level. The other tools
and the step each runs are listed in [Tools](tools/README.rst), and `tools/` holds every file
specific to them. `build/` holds every result and is never committed.

## Releases

The [Release notes](doc/releases.rst) give the changes, figures, open items and rebuild of each:

- 1.4, commit f553936 (built from 23ca678): weights in the sources, spare cells, 1.3's open items fixed
- 1.3, commit 7c924e7 (built from 61d1df8): per-channel glitch weights, as an ECO on 1.2
- 1.2, commit 2e1cc30: power recovery of the tile and the top's clock tree
- 1.1, commit ab086e4: the top's hold cells recovered
- 1.0, commit 2d0d50f: first signed-off release

Each is rebuilt from a clean clone of its commit, with the specification's locked limits beside
it, by `make signoff` and then `signoff run --release` on each sign-off configuration (for 1.3
the tile's and `signoff/denc_top_channel_weights.toml`).
