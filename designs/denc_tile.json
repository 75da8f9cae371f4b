{
  "top": "denc_tile",
  "files": [
    "rtl/cg_cell.v",
    "rtl/tile_unary.v",
    "rtl/tile_count7.v",
    "rtl/tile_lane.v",
    "rtl/tile_glitch.v",
    "rtl/denc_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dac_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "dac_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "denc_tb",
    "files": [
      "rtl/sync_2ff.v",
      "rtl/rst_sync.v",
      "rtl/sram_2p_128x64.v",
      "rtl/top_register_file.v",
      "rtl/top_dac_control.v",
      "rtl/top_feeder.v",
      "rtl/top_channel.v",
      "rtl/denc_top.v",
      "sim/fakeregfile_128x64.v",
      "tb/denc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.tiles[0].u_tile",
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
      "+test=saturation"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/denc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/denc_tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
