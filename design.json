{
  "top": "denc_top",
  "files": [
    "rtl/cg_cell.v",
    "rtl/tile_unary.v",
    "rtl/tile_count7.v",
    "rtl/tile_lane.v",
    "rtl/tile_glitch.v",
    "rtl/denc_tile.v",
    "rtl/sync_2ff.v",
    "rtl/rst_sync.v",
    "rtl/sram_2p_128x64.v",
    "rtl/top_register_file.v",
    "rtl/top_dac_control.v",
    "rtl/top_feeder.v",
    "rtl/top_channel.v",
    "rtl/denc_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dac_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dac_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "denc_tb",
    "files": [
      "tb/denc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=modes",
      "+test=delays",
      "+test=mute",
      "+test=dac_reset",
      "+test=apb_reset",
      "+test=apb_errors +period_ns=1.0",
      "+test=saturation",
      "+test=workload_weights",
      "+test=weights"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/denc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "denc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/denc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codes_per_cycle",
    "claimed": 32
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
