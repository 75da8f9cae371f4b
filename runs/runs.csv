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
