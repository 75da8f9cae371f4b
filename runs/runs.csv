run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
tile-synth-taps5,cc9542f,denc_tile,synth,-0.123,-12.854,,,,1822.9,"TAPS=5: 12206 cells, 2505 flops, SLVT 12.8%; slack under ideal clocks and fan-out wires"
tile-synth-taps7,cc9542f,denc_tile,synth,-0.150,-13.705,,,,2181.1,"TAPS=7: 14568 cells, 2899 flops, SLVT 16.5%"
tile-synth-taps9,cc9542f,denc_tile,synth,-0.131,-8.570,,,,2554.1,"TAPS=9: 16956 cells, 3293 flops, SLVT 18.5%"
tile-eqcheck,cc9542f,denc_tile,synth,,,,,,2554.1,"TAPS=9 netlist equal to the RTL with scan_en held at 0"
tile-gpl-taps7,9895bcf,denc_tile,global_place,0.000,0.000,,0.099,,2440.1,"TAPS=7, RTL and flow from the work tree; ideal clocks"
tile-place-taps7,9895bcf,denc_tile,detail_place,-0.007,-0.010,0.006,,,2536.0,"TAPS=7; worst path coefficient_q to lane high_q"
tile-gpl,cc9542f,denc_tile,global_place,0.004,0.000,,0.100,,2839.3,"TAPS=9; ideal clocks"
tile-eqcheck-placed,cc9542f,denc_tile,global_place,,,,,,2839.3,"scan-swapped and repaired netlist equal to the RTL with scan_en held at 0"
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
