{
  "top": "chennai_gre",
  "files": [
    "rtl/gre_pkg.sv",
    "rtl/chennai_gre.sv",
    "rtl/gre_async_fifo.sv",
    "rtl/gre_axis_out.sv",
    "rtl/gre_cand_store.sv",
    "rtl/gre_capacity.sv",
    "rtl/gre_chan_store.sv",
    "rtl/gre_clock_gate.sv",
    "rtl/gre_cmul.sv",
    "rtl/gre_engine.sv",
    "rtl/gre_lane.sv",
    "rtl/gre_log2.sv",
    "rtl/gre_pivot.sv",
    "rtl/gre_regfile_64x64.sv",
    "rtl/gre_req_handshake.sv",
    "rtl/gre_reset.sv",
    "rtl/gre_reset_sync.sv",
    "rtl/gre_result_writer.sv",
    "rtl/gre_rsqrt.sv",
    "rtl/gre_rstore.sv",
    "rtl/gre_sequencer.sv",
    "rtl/gre_sram_128x64.sv",
    "rtl/gre_sram_256x64.sv",
    "rtl/gre_sram_64x28.sv",
    "rtl/gre_sync.sv",
    "rtl/gre_unpack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_sched",
      "period_ns": 1.876,
      "target_ns": 1.876
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_sched_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "chennai_gre_tb",
    "files": [
      "tb/chennai_gre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=reset_traffic",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2",
      "+test=reset_sweep +pins=core",
      "+test=reset_sweep +pins=sched",
      "+test=reset_sweep +pins=both",
      "+test=readback",
      "+test=config",
      "+test=corners"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/gre_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/chennai_gre.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
