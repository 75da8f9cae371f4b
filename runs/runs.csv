run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
tile-synth-taps5,cc9542f,denc_tile,synth,-0.123,-12.854,,,,1822.9,"TAPS=5: 12206 cells, 2505 flops, SLVT 12.8%; slack under ideal clocks and fan-out wires"
tile-synth-taps7,cc9542f,denc_tile,synth,-0.150,-13.705,,,,2181.1,"TAPS=7: 14568 cells, 2899 flops, SLVT 16.5%"
tile-synth-taps9,cc9542f,denc_tile,synth,-0.131,-8.570,,,,2554.1,"TAPS=9: 16956 cells, 3293 flops, SLVT 18.5%"
tile-equivalence,cc9542f,denc_tile,synth,,,,,,2554.1,"TAPS=9 netlist equal to the RTL with scan_en held at 0"
tile-gpl-taps7,9895bcf,denc_tile,global_place,0.000,0.000,,0.099,,2440.1,"TAPS=7, RTL and flow from the work tree; ideal clocks"
tile-place-taps7,9895bcf,denc_tile,detail_place,-0.007,-0.010,0.006,,,2536.0,"TAPS=7; worst path coefficient_q to lane high_q"
tile-gpl,cc9542f,denc_tile,global_place,0.004,0.000,,0.100,,2839.3,"TAPS=9; ideal clocks"
tile-equivalence-placed,cc9542f,denc_tile,global_place,,,,,,2839.3,"scan-swapped and repaired netlist equal to the RTL with scan_en held at 0"
tile-place,cc9542f,denc_tile,detail_place,0.002,0.000,0.006,,,2943.0,"TAPS=9; 60.1% placed, SLVT 15.7%; worst path lane product_q sum"
top-synth-first,9895bcf,denc_top,synth,,,,,,1944.9,"13,029 cells and 4,393 flops of the top's own; earlier RTL, by the command line"
top-synth,131442f,denc_top,synth,-0.062,-0.483,,,,2207.8,"15,050 cells, 4,877 flops; tile a black box, SRAM view last; ideal clocks, worst path write_address to raddr_in"
top-place-regions,131442f,denc_top,detail_place,-0.449,-2.593,0.033,,,3285,"channel regions, no setup repair; staged set to restart_q 1,240 ps against 800; tile of TAPS=7"
top-place-regions-repair,131442f,denc_top,detail_place,-0.120,-0.936,0.016,,,3352,"channel regions with setup repair; repair buffers displaced 19 um on average"
top-place-noregions,131442f,denc_top,detail_place,-0.069,-0.122,0.030,,,3186,"no regions, no setup repair; mode to ctl_mode of tile 7; tile of TAPS=7"
top-gpl,131442f,denc_top,global_place,,,,0.098,,3856,"placed cell area with timing-driven buffers; flow from the work tree"
top-place,131442f,denc_top,detail_place,0.230,0.000,0.030,,,3338,"SS, ideal clocks, tile views of TAPS=9; 53% of the core; flow from the work tree"
top-place-ff,131442f,denc_top,detail_place,0.378,0.000,-0.013,,,3338,"FF; hold miss on SRAM waddr_in (50 ps library hold), left to hold repair after the clock tree"
top-synth-scan-exceptions,131442f,denc_top,synth,-0.125,-5.076,,,,2208.5,"15,065 cells, 4,877 flops; SDC with the scan exceptions; worst path apb_paddr to apb_prdata"
top-place-stitched-tile,131442f,denc_top,detail_place,-3.854,-224.137,0.030,,,3682,"tile views with stitched chains; scan ports timed for setup in func"
top-gpl,131442f,denc_top,global_place,,,,0.098,,3844,"final flow; placed cell area with timing-driven buffers"
top-place,131442f,denc_top,detail_place,0.153,0.000,0.030,,,3682,"final flow; SS, ideal clocks; 54% of the core; setup repair took APB read data from -0.294"
top-place-ff,131442f,denc_top,detail_place,0.383,0.000,-0.012,,,3682,"final flow; FF; hold miss on SRAM waddr_in, left to hold repair after the clock tree"
top-early,131442f,denc_top,detail_place,,,,,,3682,"early sign-off PARTIAL: lock, placement, sdc, constrained, exceptions pass with a local configuration adding the tile and port entries"
top-place-routed-tile,131442f,denc_top,detail_place,0.127,0.000,0.030,,,3671,"final flow; tile views from the routed tile with its clock tree; SS, top clocks ideal"
top-place-routed-tile-ff,131442f,denc_top,detail_place,0.377,0.000,-0.011,,,3671,"final flow; FF; hold miss on SRAM waddr_in, left to hold repair after the clock tree"
top-cts,131442f,denc_top,cts,0.023,0.000,0.037,,,3567,"first clock tree; slow and fast corners in repair; 2,496 hold buffers, mostly at smp_data input registers"
top-cts-ff,131442f,denc_top,cts,0.250,0.000,0.008,,,3567,"first clock tree at FF; SRAM write hold +0.012"
top-cts,131442f,denc_top,cts,0.114,0.000,0.038,,,3865,"second run of the same stage; 202 clock buffers, 2,553 hold buffers; worst path smp_data input register"
top-cts-ff,131442f,denc_top,cts,0.276,0.000,0.008,,,3865,"second run at FF; SRAM write hold +0.013"
check-scan-tile,ba1975b,denc_tile,fill,,,,,,,"project checks from the work tree; 4 chains of 823 to 824 flops shift 2L+2 random bits with the netlist's polarity"
check-scan-top,ba1975b,denc_top,detail_route,,,,,,,"41 chains and 31217 flops, the tiles' chains read from their 5_3_fill netlist; every bit"
check-floorplan-top,ba1975b,denc_top,fill,,,,,,,"utilization 55.1%, channels 9.996 um, tiles in code order at R0, SRAM pairs MY and R0"
tile-stitch,ba1975b,denc_tile,scan_stitch,-0.008,-0.041,,,,2943.0,"flow from the work tree; 4 chains of 823 to 824 flops, ideal clocks"
tile-cts,ba1975b,denc_tile,cts,0.026,0.000,0.009,,,3032.0,"SS and FF; 83 clock buffers, 894 hold buffers at a 10 ps margin"
tile-grt,ba1975b,denc_tile,global_route,0.028,0.000,0.010,0,,3042.0,"74 more hold buffers; tightest gcells 91%"
tile-route,ba1975b,denc_tile,detail_route,0.034,0.000,0.008,,0,3042.0,"extracted; SS setup, FF hold"
tile-signoff-hold5,ba1975b,denc_tile,fill,0.040,0.000,0.006,,0,3006.5,"whole sign-off FAIL: ir 1.2% on VDD, record not yet written; hold margin 5 ps"
tile-signoff,ba1975b,denc_tile,fill,0.038,0.000,0.007,,0,3019.2,"whole sign-off OPEN: ir 1.23% on VDD at the south edge; 19465 placed cells, 62.1%, 10.03 mW"
tile-trial-pdn,ba1975b,denc_tile,fill,0.031,0.000,0.005,,0,,"trial with one more VDD strap on M6 in the south margin; power, ir, slack, electrical and clocks only: VDD 0.69%, VSS 0.75%"
check-power-ratios,ba1975b,denc_top,detail_route,,,,,,,"routed netlists and extracted SPEF of both levels: standard cells 98.7, 47.1 and 6.5 mW; partial 47.7%, idle 6.6%"
tile-signoff-strap,8bb9d65,denc_tile,fill,0.031,0.000,0.005,,0,3019.3,"whole sign-off, all checks pass once the old ir row is removed; VDD 0.75%; 19501 placed cells, 62.1%, 10.03 mW"
top-stitch,a47d932,denc_top,scan_stitch,0.152,0.000,,,,47218,"flow from the work tree; 4,873 scan flops, chains 32-39 on dac_clk and 40 on apb_clk; SS, ideal clocks"
top-cts-final,a47d932,denc_top,cts,0.117,0.000,0.002,,,47391,"SS setup, FF hold; SRAM clocks on leaf buffers of their feeder branch; 1,243 hold cells, delay cells let in for hold"
top-grt-final,a47d932,denc_top,global_route,0.106,0.000,-0.003,,,47417,"hold left to after routing; 2 tracks over on 2 gcell edges over tile 2 with the dense M7 grid"
top-route-first,a47d932,denc_top,detail_route,0.121,0.000,0.007,,1883,49041,"first route: 1,702 markers at the mirrored SRAMs' pins; 7,353 hold buffers"
top-route-final,a47d932,denc_top,detail_route,0.120,0.000,0.010,,0,47446,"extracted; west SRAMs moved 16 nm, M5 strip behind SRAM pins; 1,810 hold cells in all"
top-eco,a47d932,denc_top,eco,0.120,0.000,0.010,,0,47446,"port buffers back on 41 inputs that setup repair had left bare; no router marker"
top-flat,a47d932,denc_top,flat,0.038,0.000,0.006,,,,"flat func and shift at SS and FF; worst setup inside tile 5, worst hold smp_data[382] at FF; exchange setup 0.323"
top-signoff-1,a47d932,denc_top,signoff,0.111,,0.010,,0,3428,"FAIL: structure (apb_pwdata[31:16] unread), ir 3.15% VDD and 3.62% VSS, record; levels open; drc, lvs, routing pass"
top-signoff-2,a47d932,denc_top,signoff,0.121,,0.009,,0,3358,"FAIL: electrical (apb_pwdata[7] and [13] without port buffer); ir 1.77% with the dense M7 and M8 grid; levels open"
top-signoff-3,a47d932,denc_top,signoff,0.121,,0.009,,0,3361,"OPEN: 28 checks pass, levels open on the tile's own OPEN run; ir 1.77%, power 117.8 mW, 25,578 cells, 53.5% of the core"
clean-tile-signoff,555397c,denc_tile,fill,0.031,0.000,0.005,,0,3019.3,"whole sign-off from a clean clone: SIGNOFF PASS"
clean-top-signoff,555397c,denc_top,eco,0.049,0.000,0.010,,0,3512.7,"whole sign-off from a clean clone: 28 passed, ir failed on VSS 3.80% in the bottom row; levels passes"
clean-top-flat,555397c,denc_top,eco,0.031,0.000,0.009,,,,"flat timing with eight routed tiles, func and shift at SS and FF"
clean-power-ratios,555397c,denc_top,eco,,,,,,,"standard cells 93.7, 44.0 and 5.6 mW on sign-off TT parasitics; partial 47.0%, idle 6.0% (estimate, 3671 drivers unannotated)"
top-margin,800b50f,denc_top,eco,0.140,0.000,0.011,,0,3384.6,"core two rows above the die's south edge; all 72 VSS straps land on the first rail (10 before); the layout tool's own timing, SS setup and FF hold"
top-cts-repeat,800b50f,denc_top,cts,,,,,,,"clock tree stage run three times at 4 threads from the same database: identical DEF each time"
top-signoff-margin,800b50f,denc_top,signoff,0.135,,0.010,,0,3384.6,"FAIL only on the pending row of the old VSS drop, which nothing fails under; ir VDD 1.84%, VSS 1.39%; 28 passed incl. drc and levels; 26,472 cells, 53.5%, 117.6 mW"
top-flat-margin,800b50f,denc_top,flat,0.031,0.000,0.009,,,,"flat func and shift at SS and FF with eight routed tiles; worst setup inside a tile as before"
make-signoff-tile,27a6b79,denc_tile,signoff,0.031,0.000,0.005,,0,3019.3,"make signoff in a clean clone: SIGNOFF PASS, 26 passed; tile mutants 30/30 and 18/20 with its two own benches"
make-signoff-top,27a6b79,denc_top,signoff,0.135,0.000,0.010,,0,3384.6,"make signoff in a clean clone: SIGNOFF PASS, 29 passed incl. ir (VDD 1.84%, VSS 1.39%), drc and levels; 100 minutes for the whole target"
make-signoff-checks,27a6b79,denc_top,checks,0.031,0.000,0.009,,,,"flat timing as before; all project checks pass; power ratios partial 46.9%, idle 5.8% (estimate)"
top-sram-timing,ff7a2ee,denc_top,eco,0.209,0.000,0.097,,,,"estimate on the SRAM's typical view derated 10%; func SS on sign-off's SPEF; worst setup raddr_in[4] through the subtractor, sign-off's own list 0.212"
top-sram-timing-ff,ff7a2ee,denc_top,eco,0.557,0.000,0.014,,,,"estimate on the SRAM's typical view derated 10%; func FF on sign-off's SPEF; worst hold waddr_in[3] and raddr_in[0], sign-off's own list 0.012"
top-hold-cells,ff7a2ee,denc_top,eco,,,0.014,,,,"2,518 hold cells: 932 smp_* inputs, 921 code_out, 567 SRAM pins, 98 scan; 1,285 port buffers sized into delay cells; smp_* short by up to 30 ps at FF without them"
power-annotated,13f6d3a,denc_top,power,,,,,,,"make check-power-ratios on the layouts of 27a6b79: every net annotated (0 of 6,968 tile pins without a part); standard cells 92.85 mW full, partial 47.0%, idle 5.8%; activity 99.92%"
handoff-checks,2d0d50f,denc_top,views,,,,,,,"make check-handoff-lef and check-handoff-timing in make signoff of the clean clone: LEFs equal their DEFs; top Liberty within 5% or 0.5% of the period of flat timing at SS and FF (largest +27.6 ps on apb_prdata)"
release-1.0-signoff,2d0d50f,both,signoff,0.031,0.000,0.005,,0,,"make signoff in a clean clone, 79 minutes: tile and top SIGNOFF PASS (top setup +0.135, hold +0.010), every project check passes, layouts equal to 27a6b79's"
release-1.0-tile,2d0d50f,denc_tile,release,0.031,0.000,0.005,,0,3019.3,"signoff run --release: SIGNOFF PASS, 28 passed; mutants by the main testbench 30/30 and 15/20"
release-1.0-top,2d0d50f,denc_top,release,0.135,0.000,0.010,,0,3384.6,"signoff run --release: SIGNOFF PASS, 30 passed incl. levels and goals (die 89,187 um2); mutants 30/30 and 19/20"
hold-padding-probe,8d43403,denc_top,route,0.140,0.000,0.006,,,,"1.0's global-route database routed again: before repair code_out hold >= 17.7 ps at FF on the router's extraction; repair padding only missed ends took 4 cells and 1 resize where 1.0 took 1,361 and 1,289"
reference-stale-wires,8d43403,denc_top,final,,,,,,,"1.0 final at FF: SDC read before extraction picks a register 4.5 ps under the mean; read after, the flow agrees with sign-off's SPEF within -0.7..+1.6 ps on code_out and -0.1..+2.8 ps on smp_*"
sram-clock-root-net,8a25a9a,denc_top,cts,0.134,0.000,-0.106,,,,"SRAM clock pins on the feeder branch's root net: feeder registers 90 ps later at SS, 220 ps slew; rejected"
sram-clock-gate-wire,8a25a9a,denc_top,final,0.125,0.000,0.005,,,,"buffer beside each SRAM from the gate: feeder registers 28 ps later at SS after routing; rejected"
sram-clock-one-buffer,8a25a9a,denc_top,final,0.130,0.000,0.005,,,,"one buffer beside the gate: SRAM clock pins 56-86 ps slew at TT on sign-off's SPEF (limit 60); rejected"
hold-two-corner,9bafa23,denc_top,final,0.143,0.000,0.007,,,,"root buffer and SRAM buffers, hold repaired with SS and FF loaded: 630 hold cells, 30 code_out ports with two cells from another reference register's credit"
hold-ff-eco,06c03fa,denc_top,final,0.217,0.000,0.006,,0,,"hold repaired in the ECO stage at FF alone: sign-off slack run setup +217.3 ps SS, hold +6.3 ps FF func and shift; 630 hold and 2 sized cells"
release-1.1-signoff,341445e,both,signoff,0.145,0.000,0.006,,0,3297.2,"make signoff in a clean clone, 77 minutes: tile and top SIGNOFF PASS (top setup +0.145, hold +0.006), every project check passes; 630 hold and 2 sized cells; flat +30.9/+5.7 ps with 3064743's flat timing; top's own power 13.85 mW misses 1.0's 13.47"
release-1.1-tile,ab086e4,denc_tile,release,0.031,0.000,0.005,,0,3019.3,"signoff run --release: SIGNOFF PASS, 28 passed; mutants by the main testbench 30/30 and 15/20; tile layout equal to 1.0's"
release-1.1-top,ab086e4,denc_top,release,0.145,0.000,0.006,,0,3297.2,"signoff run --release: SIGNOFF PASS, 30 passed incl. levels and goals; mutants 30/30 and 19/20; 630 hold and 2 sized cells; own power 13.85 mW misses 13.47 (pending project row)"
baseline-1.1-rebuild,4c0d9a1,both,signoff,0.145,0.000,0.006,,0,3297.2,"make signoff in a clean clone on this machine: every 1.1 figure again; full-load window tile 12.944 mW each, top 17.769 mW (make power-classes added after)"
tile-hold-leaf,563f99e,denc_tile,final,0.026,0.000,0.007,,0,,"hold once at FF on extracted wires, chains by leaf: 294 hold and 74 sized cells (980); tile power 9.835 mW on its own workload (10.029)"
tile-recover-power,563f99e,denc_tile,global_route,,,,,,,"trial: repair_timing -recover_power 100 changed no cell, with and without xp cells"
tile-power-priced,f5be2b4,denc_tile,final,0.029,0.000,0.007,,0,,"placement and repairs priced by the full-load ports: 9.689 mW own workload; 76 clock buffers, wire 3065 um"
tile-clock-cells,f5be2b4,denc_tile,final,0.035,0.000,0.007,,0,,"trial: BUFx6f-BUFx16f at a 60 ps aim: 9.549 mW own workload, TT clock slew 42.1 ps; kept in 49b9676"
trial-cand1,9296d47,both,final,0.084,0.000,0.005,,0,,"trial: full-load window tile 12.496 mW, top 17.348 mW (whole 13.478); top hold +4.97 ps and slew over at SS"
trial-cand3,49b9676,both,final,0.043,0.000,0.006,,0,,"trial: tile 12.295 mW (-5.0%), top 17.572 mW with a 60 ps clock aim; 804 top hold cells; slew over at SS"
trial-top-skew,49b9676,denc_top,final,0.088,0.000,0.007,,0,,"trial: skew on purpose, margin 3 ps: 321 clock buffers, top 17.870 mW; 0 skew: 258 buffers, 17.649 mW, hold +4.56 ps"
trial-top-restitch,930877f,denc_top,final,0.070,0.000,0.006,,0,,"trial of the release settings: sign-off slack and electrical pass, 570 hold and 32 sized cells, 3 on shift"
release-1.2-signoff,930877f,both,signoff,0.070,0.000,0.006,,0,3311.9,"make signoff in a clean clone: tile and top SIGNOFF PASS (tile +0.039/+0.007, top +0.070/+0.006); stopped in flat timing (code_out[1993] -0.1 ps by the layout tool's output hold reading)"
release-1.2-rest,8c5f3a7,both,checks,0.039,0.000,0.007,,0,,"flat timing, reports, checks and hand-off in the same clone at 8c5f3a7: flat +38.9/+6.9 ps; every project check passes; tiles 98.35 mW, top 17.10/13.33 mW; hold cells tile 371, top 602"
release-1.2-tile,2e1cc30,denc_tile,release,0.039,0.000,0.007,,0,2962.3,"signoff run --release: SIGNOFF PASS, 28 passed; mutants by the main testbench 30/30 and 15/20"
release-1.2-top,2e1cc30,denc_top,release,0.070,0.000,0.006,,0,3311.9,"signoff run --release: SIGNOFF PASS, 30 passed incl. levels, goals and record; mutants 30/30 and 19/20; own power 13.33 mW whole, 17.10 mW window, under 1.0's"
eco-weights-trial-1,26d5871,denc_top_channel_weights,frozen,,,,,,,"first ECO layout: frozen placement failed, legalization after repair moved 30 start cells by up to 0.5 um (dont-touch does not hold them); start cells are locked since"
eco-weights-trial-2,5852cc9,denc_top_channel_weights,logic,,,,,,,"equiv and rtl failed on the 48 new registers (gate enables of WEIGHT(2) and WEIGHT(3) matched to an unrelated gate's: writes active in no lane of the edit's simulation), 14 loops, scan_out[40:32] tied low; fixed in the edit"
eco-weights-trial-3,5852cc9,denc_top_channel_weights,signoff,0.070,0.000,0.007,,0,,"parasitics, power and ir failed on 84 nets of the new flops (names escaped unlike the database's); every other check passed"
eco-weights-trial-4,79fd50e,denc_top_channel_weights,signoff,0.070,0.000,0.007,,0,3366.1,"all checks pass but record (no row yet); WEIGHT(1)'s gate on a branch net above the leaves, its flops 19.0 ps ahead of the APB mean; 416 cells added, 60 removed"
eco-weights-trial-5,61d1df8,denc_top_channel_weights,signoff,0.070,0.000,0.007,,0,3365.9,"gates on leaf nets: all checks pass but record; setup +69.8 ps, hold +6.5 ps, read path +70.1 ps, port skew 16.3 ps; 438 cells added, 60 removed, 0 moved or resized, 1,432 nets rerouted"
release-1.3-signoff,61d1df8,all,signoff,0.070,0.000,0.007,,0,3365.9,"make signoff in a clean clone, 56 minutes, exit 0: tile, 1.2 top and ECO SIGNOFF PASS; flat +26.1/+6.9 ps; every project check and 12 of 12 hand mutants pass; top's own 17.13 mW, tiles 98.35 mW like for like"
release-1.3-tile,61d1df8,denc_tile,release,0.039,0.000,0.007,,0,2962.3,"signoff run --release in the clean clone: SIGNOFF PASS, 28 passed; mutants by the main testbench 30/30 and 15/20"
release-1.3-eco,61d1df8,denc_top_channel_weights,release,0.070,0.000,0.007,,0,3365.9,"signoff run --release in the clean clone: SIGNOFF PASS, 31 passed incl. frozen, levels, goals and record; mutants 30/30 and 19/20"
top-1.4-trial,e5953e7,denc_top,6_1_eco,0.096,0.000,0.010,,0,3366,"first layout of the 1.4 RTL with spare cells and 1.3's tile views, flow's reading: worst SS path cfg_coef into tile 0, the sample valid no longer among the worst; no STA-3438 in any log"
tile-1.4-enable-low,7c82643,denc_tile,signoff,0.027,0.000,0.006,,0,2970.0,"spare gates' enable tied low (not committed): equiv ERROR, 8 of 3301 registers undecided (spare flops); the placement check listed 16 unclocked spare flops"
tile-1.4-first,ffdc48a,denc_tile,signoff,0.027,0.000,0.006,,0,2970.0,"SIGNOFF PASS, 27 passed; 192 spare cells, enable tied high; floorplan 57.05% without and 57.50% with spare cells; hold and sized cells 437 (134 and 303)"
top-1.4-first,ffdc48a,denc_top,signoff,0.146,0.000,0.008,,0,3432.5,"SIGNOFF PASS; worst SS path apb_paddr to apb_prdata; top's own 17.324 mW, 1.13% over 1.3, spare gates on the nearest gate's clock; the I/O placer moved 605 of 3148 pins against 1.3"
top-mutants-seed2,ffdc48a,denc_top,mutants,,,,,,,"signoff --only mutants --seed 2: 29 of 30 and 20 of 20; no mutant in the weight logic; survivor: an SRAM read enable stuck at 1 (reads during bypass, not seen at the ports)"
top-mutants-seed3,3d7e259,denc_top,mutants,,,,,,,"--seed 3: two mutants in the weight logic, both caught; at ffdc48a 29 of 30 (survivor result[17] stuck at 0 in the saturation test); with the saturation segment of 3d7e259 30 of 30 and 20 of 20"
top-1.4-apb-spares,23ca678,denc_top,signoff,0.177,0.000,0.009,,0,3391.4,"SIGNOFF PASS; pins from the 1.3 table; spare gates on apb_clk: top's own 16.829 mW (-1.7%), spare cells 0.009 mW; flat +26.8/+6.3 ps; every project check passes"
release-1.4-signoff,23ca678,all,signoff,0.177,0.000,0.009,,0,3391.4,"make signoff in a clean clone, 36 minutes, exit 0: tile and top SIGNOFF PASS; flat +26.8/+6.3 ps; every project check passes; top's own 16.83 mW, tiles 98.84 mW like for like; final DEFs equal to the working build's"
release-1.4-tile,23ca678,denc_tile,release,0.027,0.000,0.006,,0,2970.0,"signoff run --release in the clean clone: SIGNOFF PASS, 28 passed; mutants by the main testbench 30/30 and 15/20"
release-1.4-top,23ca678,denc_top,release,0.177,0.000,0.009,,0,3391.4,"signoff run --release in the clean clone: SIGNOFF PASS, 30 passed incl. levels, goals and record; mutants 30/30 and 19/20"
ci-1.4,23ca678,all,ci,,,,,,,"CI from a clean clone with an empty HOME, beside make signoff: exit 0 in 495 s"
eco-1.5-first-route,e110f41,denc_top,signoff,0.154,0.000,0.009,,0,3391.4,"configuration lock ECO, first route with neighbours free: SIGNOFF FAIL: goals, nets_rerouted 90 against 53 (69 untouched nets moved), and record (no row yet); 29 passed"
eco-1.5-held-route,188da8d,denc_top,signoff,0.154,0.000,0.009,,0,3391.4,"neighbouring nets held during the route: SIGNOFF PASS, 30 passed; 0 cells changed, 27 nets rerouted; worst setup apb_prdata[0]; top's own 16.829 mW"
release-1.5-signoff,2175ffe,all,signoff,0.154,0.000,0.009,,0,3391.4,"make signoff in a clean clone, 66 minutes, exit 0: tile, 1.4 top and ECO SIGNOFF PASS; flat +26.8/+104.0/+6.3 ps; every project check passes; DEFs equal to the working build's"
ci-1.5,2175ffe,all,ci,,,,,,,"CI from a clean clone with an empty HOME, with the patched bench: exit 0 in 513 s"
release-1.5-tile,2175ffe,denc_tile,release,0.027,0.000,0.006,,0,2970.0,"signoff run --release in the clean clone: SIGNOFF PASS, 28 passed"
release-1.5-eco,2175ffe,denc_top,release,0.154,0.000,0.009,,0,3391.4,"signoff run signoff/denc_top_config_lock.toml --release in the clean clone: SIGNOFF PASS, 31 passed incl. levels, goals and record; 0 cells changed, 27 nets rerouted"
ci-1.5-final,a45ebdf,all,ci,,,,,,,"CI from a clean clone with an empty HOME after the release records: exit 0 in 502 s"
tile-synth-0p8-1p5rtl,3dd1471,denc_tile,synth,-0.151,-15.258,,,,2682.3,"1.5 RTL at 0.8 ns: 18224 cells, 3293 flops; estimate +1.2 ps on low_q; worst dac_rst_n to code_q"
tile-synth-0p8,a34b706,denc_tile,synth,-0.113,-20.143,,,,3267.6,"re-pipelined RTL at 0.8 ns: 21033 cells, 4720 flops; estimate +4.4 ps; worst dac_rst_n to code_q"
tile-place-0p8,981727d,denc_tile,place,0.0026,0.000,0.0030,,,3773,"first 0.8 ns floorplan: core 94.5 x 67.5 um, 57.00% with spare cells; ideal clocks, 10 ps margin"
top-place-0p8,7d28886,denc_top,place,0.0740,0.000,0.0173,,,,"core 863.298 x 130.140 um, 51.98% with spare cells at the floorplan"
tile-first-pass-0p8,7d28886,denc_tile,signoff,0.029,0.000,0.004,0,0,3810.8,"SIGNOFF OPEN: coverage and mutants (locked denc_tile_tb); IR 0.82%; 15.13 mW"
top-first-pass-0p8,7d28886,denc_top,signoff,0.002,0.000,0.007,148,0,3462.2,"26 passed; power and ir not judged (bench's apb_clk at 8 ns); 148 tracks of global route overflow left, none at detailed route"
top-flat-0p8,7d28886,denc_top,flat,0.0021,,0.0070,,,,"func SS setup, FF hold; shift SS not known: the +4.636 ns first noted is the dac_clk group alone (run record Commit across a dac reset)"
power-0p8,7d28886,all,power,,,,,,,"full-load window 187.79 mW of cells (tiles 165.86, top 21.94) + 30 mW SRAMs; idle 2.1%, two of four 52.3%"
ci-0p8-first,7d28886,all,ci,,,,,,,"CI from a clean clone with an empty HOME: exit 0 in 498 s"
freeze-rebuild-0p8,cf54d2f,all,signoff,0.002,0.000,0.004,148,0,,"make signoff from the frozen floorplans: every sign-off figure of the first pass again, both levels"
top-sram-north-trial,9a846c3,denc_top,signoff,-0.055,,0.005,55,0,3455.8,"SRAM pairs against the north edge: overflow 148 to 55 tracks, smp_data setup -54.9 ps (68 endpoints); reverted at 28e1477"
release-1.5-rebuild-flat,a015d56,denc_top,flat,0.104,,0.0063,,,,"rebuild of 1.5 for the ECO's flat shift path: tile, 1.4 top and ECO SIGNOFF PASS again; flat shift SS +188.0 (1.4, restart_q crossing) and +104.0 (ECO, apb_paddr[4] to apb_prdata[0])"
ci-0p8-freeze,8b6cc1b,all,ci,,,,,,,"CI from a clean clone with an empty HOME after the RTL freeze and the records: exit 0 in 464 s"
tile-signoff-commit-repair,dc1f6a4,denc_tile,signoff,0.030,0.000,0.007,,0,3828.2,"tile laid out again for the new workload activity: SIGNOFF OPEN (coverage, mutants: locked denc_tile_tb), IR 0.87%, 15.15 mW"
top-signoff-6_1-first,eda8644,denc_top,signoff,-0.028,-0.406,0.007,125,0,,"hold-repaired layout of the commit repair: setup fails at -27.7 ps (chan[1] cfg_coef into tile 2 behind three delay cells used as slew buffers) and 105 smp_data inputs of channel 0"
top-signoff-6_1-rebuild,dc1f6a4,denc_top,slack,-0.084,-0.562,0.006,83,,,"rebuild from the same inputs diverged at the clock tree: -84.1 ps (chan[0] cfg_coef[138] into tile 0), 75 endpoints; the setup ECO's input"
top-setup-eco-rebuild,dc1f6a4,denc_top,eco,0.0016,,0.0118,,,,"on the rebuild's layout, planned on sign-off's SPEF: 83 cells changed, every endpoint >= +1.6 ps at SS, hold through them >= +11.8 ps at FF; signed off at +1.8 / +6.2 ps, then dropped for the layout from the quiet tree"
top-cts-quiet,dc1f6a4,denc_top,cts,,,,,,,"tree stage alone on a quiet machine, twice from the same database: equal DEFs, repair tables equal to the first run's"
top-signoff-6_1-quiet,dc1f6a4,denc_top,slack,-0.011,-0.377,0.006,125,,,"flow alone from the quiet tree: -11.2 ps (smp_data[505] into chan[3]), 106 endpoints; the setup ECO's input"
top-setup-eco,dc1f6a4,denc_top,eco,0.0011,,0.0099,,,,"120 cells changed (117 smp port buffers to SLVT), 241 nets routed again; plan: every endpoint >= +1.1 ps at SS, hold through them >= +9.9 ps at FF"
top-signoff-commit-repair,dc1f6a4,denc_top,signoff,0.0009,0.000,0.0057,125,0,3471.7,"SIGNOFF OPEN (power, ir: locked bench's apb_clk; levels); worst smp_data[124] into chan[0] input_word; mutants 30/30, 19/20"
top-flat-commit-repair,dc1f6a4,denc_top,flat,0.0008,,0.0057,,,,"func SS +0.8 (smp_data[124]), FF hold +5.7; shift SS +109.2 (coef[6] into chan[2] restart_q under 640 ps), APB read +193.5, the dac_clk group alone +4,623.7"
ci-commit-repair,c273ca7,all,ci,,,,,,,"CI from a clean clone with an empty HOME after the commit repair and its records: exit 0 in 669 s; top control mutants 19/20 there (98 set aside by rule)"
ci-commit-repair-final,b82028c,all,ci,,,,,,,"CI from a clean clone with an empty HOME after the final run of the commit repair and the hand-off fix: exit 0 in 671 s"
ci-apb-clock-range,c127860,all,ci,,,,,,,"CI from a clean clone with an empty HOME after the documents give apb_clk's range: exit 0 in 712 s"
ci-scan-tie-offs,ea1720d,all,ci,,,,,,,"CI from a clean clone with an empty HOME after the scan tie-off check joined it: exit 0 in 532 s"
