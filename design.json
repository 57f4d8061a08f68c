{
  "top": "serpens_cpb",
  "files": [
    "rtl/cpb_bounds.sv",
    "rtl/cpb_bounds_accumulator.sv",
    "rtl/cpb_bounds_tree.sv",
    "rtl/cpb_bounds_triangle.sv",
    "rtl/cpb_clock_gate.sv",
    "rtl/cpb_csr.sv",
    "rtl/cpb_csr_bridge.sv",
    "rtl/cpb_fill.sv",
    "rtl/cpb_fill_box.sv",
    "rtl/cpb_fill_pool.sv",
    "rtl/cpb_gather.sv",
    "rtl/cpb_gather_crossbar.sv",
    "rtl/cpb_gather_fetch.sv",
    "rtl/cpb_gather_scheduler.sv",
    "rtl/cpb_pack.sv",
    "rtl/cpb_pack_code_buffer.sv",
    "rtl/cpb_pack_window.sv",
    "rtl/cpb_quant.sv",
    "rtl/cpb_quant_difference.sv",
    "rtl/cpb_quant_exponent.sv",
    "rtl/cpb_quant_plane_coder.sv",
    "rtl/cpb_quant_vertex_coder.sv",
    "rtl/cpb_sram_64x256.sv",
    "rtl/cpb_sync.sv",
    "rtl/serpens_cpb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "serpens_cpb_tb",
    "files": [
      "tb/serpens_cpb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=stalls +seed=2",
      "+test=extremes",
      "+test=range",
      "+test=main_reset +seed=3",
      "+test=cfg_reset +seed=4",
      "+test=registers +seed=5",
      "+test=conflict",
      "+test=quant"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cpb_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_cluster",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
