{
  "top": "hyx_top",
  "files": [
    "rtl/hyx_sync.sv",
    "rtl/hyx_clock_gate.sv",
    "rtl/hyx_sram_256x128.sv",
    "rtl/hyx_sram_128x64_1r1w.sv",
    "rtl/hyx_lane_receive.sv",
    "rtl/hyx_lane_window.sv",
    "rtl/hyx_lane_hash.sv",
    "rtl/hyx_lane_match.sv",
    "rtl/hyx_lane_encode.sv",
    "rtl/hyx_lane_seqbuf.sv",
    "rtl/hyx_lane.sv",
    "rtl/hyx_sram_256x256.sv",
    "rtl/hyx_sram_256x64.sv",
    "rtl/hyx_blockbuf.sv",
    "rtl/hyx_distributor.sv",
    "rtl/hyx_rescan.sv",
    "rtl/hyx_stitch.sv",
    "rtl/hyx_outq.sv",
    "rtl/hyx_stats.sv",
    "rtl/hyx_regs.sv",
    "rtl/hyx_power.sv",
    "rtl/hyx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hyx_tb",
    "files": [
      "tb/hyx_tb_pkg.sv",
      "tb/hyx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=rescan",
      "+test=framing",
      "+test=lanes",
      "+test=random +seed=1",
      "+test=registers",
      "+test=idle",
      "+test=core_reset",
      "+test=host_reset",
      "+test=reset_sweep",
      "+test=races"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hyx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_256x256",
    "fakeram_256x64",
    "hyx_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hyx_top/setup.tcl",
    "sdc": [
      "constraints/hyx_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
