{
  "top": "lionfish_cac",
  "files": [
    "rtl/cac_axis_in.v",
    "rtl/cac_axis_out.v",
    "rtl/cac_bilinear.v",
    "rtl/cac_cfg_ring.v",
    "rtl/cac_clock_gate.v",
    "rtl/cac_coord_gen.v",
    "rtl/cac_fringe.v",
    "rtl/cac_line_buffer.v",
    "rtl/cac_reset_sync.v",
    "rtl/cac_sequencer.v",
    "rtl/cac_sram_128x64.v",
    "rtl/cac_sync.v",
    "rtl/cac_window_rf.v",
    "rtl/lionfish_cac.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lionfish_cac_tb",
    "files": [
      "tb/lionfish_cac_tb.sv",
      "tb/models/ICGx1_ASAP7_75t_L.v",
      "rtl/macro/fakeregfile_128x64.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=stalls",
      "+test=reach",
      "+test=settings",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_phase",
      "+test=malformed",
      "+test=load_in_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cac_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/lionfish_cac_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
