# Atitlanis-DENC

The DENC is the digital encoder of a four-channel RF-sampling DAC. Each channel takes eight
16-bit samples per 1.0 GHz cycle, delays them by up to 127 cycles in an SRAM alignment buffer,
equalizes the DAC's sinc droop with a 9-tap symmetric FIR, and encodes every sample into a 77-bit
segmented code (63 unary, 8 binary and 6 glitch-correction bits), 32 code words a cycle. Each
channel has its own glitch-correction weights. It is hardened in ASAP7 as a hard macro of two
levels: `denc_tile`, placed eight times, two per channel, and `denc_top` with the feeders, the
eight SRAMs, channel control and the APB register file.

![routed top](doc/images/denc_top_route.png)

**Status.** Release 1.3 is commit 7c924e7, signed off with every target met. It gives
each channel its own WEIGHT register (APB 0x080 + 4c), made as a functional ECO on the routed top
of release 1.2: the 1.2 design stays frozen and signed off, `make` rebuilds it, and the ECO is a
scripted stage on its database with its own sign-off configuration
(`signoff/denc_top_channel_weights.toml`). The tile, the top's outline, pins and abstract are
those of 1.2. The 1.3 column comes from the run record "Release 1.3" (one `make signoff` from a
clean clone, then `signoff run --release`); the 1.2 column from the run record "Release 1.2".

## Targets and results

| target | limit | 1.3 | 1.2 | run |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, release too (tile unchanged) | SIGNOFF PASS, release too | `signoff run signoff/denc_tile.toml` |
| top sign-off, the 1.2 design | SIGNOFF PASS | SIGNOFF PASS (frozen, rebuilt by `make`) | SIGNOFF PASS, release too | `signoff run signoff/denc_top.toml` |
| top sign-off, the ECO | SIGNOFF PASS | SIGNOFF PASS, release too, `frozen` and `levels` included | | `signoff run signoff/denc_top_channel_weights.toml` |
| ECO cells added, removed, resized, moved | at most 703, 60, 0, 0 (counted before the ECO) | 438, 60, 0, 0; 1,432 nets rerouted | | sign-off `frozen`, `goals` |
| outline goals, abstract | tile at most 5,215 um2, top at most 89,200 um2, LEF equal to 1.2's | 5,209.4 um2, 89,187 um2, LEF equal | 5,209.4 um2, 89,187 um2 | sign-off `goals`, `make cw-check-lef` |
| setup at SS 0.63 V 100 C, 1.0 GHz, 5% OCV, 30 ps uncertainty | >= 0 | tile +39.0 ps, top +69.8 ps | tile +39.0 ps, top +70.1 ps | sign-off `slack` |
| APB read path, `apb_paddr` to `apb_prdata` at SS | >= 0 of about 970 ps | +70.1 ps | +242.6 ps | sign-off `slack` |
| hold at FF, func and shift, 10 ps uncertainty | at least +5 ps | tile +6.9 ps, top +6.5 ps | tile +6.9 ps, top +6.4 ps | sign-off `slack` |
| flat timing, top with eight routed tiles, sign-off's SPEF | >= 0, hold at least +5 ps | setup +26.1 ps (SS, APB read path), hold +6.9 ps (FF), func and shift | setup +38.9 ps, hold +6.9 ps | `make top-flat` |
| SRAM paths, estimates on the typical view | >= 0 | setup +207.1 ps (SS), hold +8.2 ps (FF) | setup +204.4 ps, hold +8.2 ps | `make top-sram-timing` |
| top hold cells | | 570 and 36 sized | 570 and 32 sized | `make top-hold-cells` |
| code words per cycle | 32 | 32 | 32 | bench, `test=workload` |
| latency at D = 0 | at most 22 cycles | 16 | 16 | bench; `make check-latency` |
| static IR drop, tile and top | 1% and 2% | 0.62%; VDD 1.54%, VSS 1.14% | 0.62%; VDD 1.63%, VSS 1.20% | sign-off `ir` |
| IR drop of both levels added | at most 3% | 2.17% | 2.26% | `make check-ir-sum` |
| full load with 1.2's weights in every channel, steady window | | 115.48 mW (SRAMs 24 mW beside, estimate) | 115.45 mW | `make check-power-ratios` |
| eight tiles, full load, window | within 0.5% of 1.2 | 98.35 mW (0.0%) | 98.35 mW | `make check-power-ratios` |
| top's own cells, full load, window | at most 1% over 17.10 mW | 17.13 mW (+0.2%) | 17.10 mW | `make check-power-ratios` |
| full load with a weight pair of its own in each channel | reported | 115.53 mW (tiles 98.44, top 17.09) | | `make check-power-ratios` |
| idle against full load, steady windows | at most 15% | 2.1% | 2.1% | `make check-power-ratios` |
| two of four channels against full load, steady windows | at most 60% | 52.4% | 52.3% | `make check-power-ratios` |
| flops behind clock gates | at least 90% | tile 99.7%, top 98.8% | tile 99.7%, top 98.8% | `make check-gated` |
| SLVT share of cells | at most 35% | tile 9.7%, top 1.9% | tile 9.7%, top 1.1% | `make check-vt` |
| top utilization | 52% at the floorplan | 53.5% routed | 53.4% routed | sign-off `placement` |
| channels between tiles | at most 10 um | 9.996 um | 9.996 um | `make check-floorplan-top` |
| cells of all levels | about 220,000 with eight SRAMs | 175,736 placed (8 x 18,892 + 24,600) | 175,358 | sign-off `placement` |
| RTL lines and branches covered | 90% | 100%, 100% (patched RTL) | 100%, 100% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | top 100%, 95%; 12 of 12 hand mutants of the change | top 100%, 95% | sign-off `mutants`, `make cw-mutants` |
| scan shift through every chain | all chains | tile 4 of 4, top 41 of 41 (chain 40: 262 flops, 214 in 1.2) | 4 of 4, 41 of 41 | `make check-scan`, `make check-scan-top` |
| four-state reset | no control output unknown | pass (patched RTL) | pass | `make check-reset4` |
| hand-off views against the layout | LEF equal to the DEF, Liberty within 5% or 0.5% of the period of flat timing | both pass at SS and FF | both pass | `make check-handoff-lef`, `make check-handoff-timing` |

Power is standard-cell power at TT over each run's steady window, on the routed netlists and
sign-off's parasitics of both levels (power report, Release 1.3 against 1.2).

## What stays open

- The tiles meet their 1.2 power target by 0.02 mW in all (98.35 mW against 98.37).
- The new clock gates drive their flops without the buffer that the tree gives the other gates,
  so WEIGHT(1) is clocked 16.3 ps after the mean of the APB port registers (port skew 7.7 ps in
  1.2, limit 500 ps at `apb_clk`).
- Sign-off's mutant draw placed no mutant in the change's logic; twelve hand mutants of it stand
  in (verification notes, Per-channel weights).
- The read path from `apb_paddr` to `apb_prdata` keeps +70.1 ps at SS (flat timing +26.1 ps).
- The flow's stages, flat timing and the hold-cell report still warn that the re-set minimum
  output delays lie over the maximum; the run record "Output hold budgets of the top" shows
  that no slack is flattered (the flow within 1.2 ps of sign-off, flat timing never better).
- The router's extraction gives about 20% more M2 capacitance than sign-off's, so some `scan_in`
  paths read up to 23 ps slower in the flow.
- The layout tool and sign-off's timer pick the port budgets' reference register each with its
  own code; they agree on these layouts, not by construction.
- Unchanged from 1.0: bump positions, the SRAM's typical-only view (its figures are estimates),
  the `fetch_live` mutant, and the tile's control mutants at 75% by the main testbench.

## Build and test

The test command, which CI runs from a clean clone, is:

    make ci

It runs the model's checks, compares the committed cases with their generators, runs the
testbenches, coverage and mutants at both levels through the sign-off command, applies the
per-channel weight patches and runs that configuration's bench, checks the latency and
four-state reset, takes the tile through placement with its equivalence proofs, floorplan and
scan checks, and runs early sign-off at both levels.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the whole sign-off of
each: the tile, the 1.2 top, then the per-channel weight ECO on the 1.2 top's database with its
own sign-off, flat timing, the hold-cell and SRAM reports, the project's own checks, the hand
mutants and the hand-off set of the released layout in `build/handoff-channel_weights/`. The
ECO's stages alone are `make cw-final`, its sign-off `make cw-signoff`, and
`make ECO=channel_weights TARGET` points the views, reports, checks and hand-off at its layout.
The change itself stands as patches in `eco/channel_weights/`, which make applies to a copy of
the sources; `rtl/`, `tb/` and the flow of 1.2 stay as they are.

The installed `signoff` command is the project's sign-off and judges every level. The other tools
and the step each runs are listed in [Tools](tools/README.rst), and `tools/` holds every file
specific to them. `build/` holds every result and is never committed.

## Releases

The [Release notes](doc/releases.rst) give the changes, figures, open items and rebuild of each:

- 1.3, commit 7c924e7 (built from 61d1df8): per-channel glitch weights, as an ECO on 1.2
- 1.2, commit 2e1cc30: power recovery of the tile and the top's clock tree
- 1.1, commit ab086e4: the top's hold cells recovered
- 1.0, commit 2d0d50f: first signed-off release

Each is rebuilt from a clean clone of its commit, with the specification's locked limits beside
it, by `make signoff` and then `signoff run --release` on each sign-off configuration.
