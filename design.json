{
  "top": "similaun_dpd",
  "files": [
    "rtl/back_subst.v",
    "rtl/basis_gen.v",
    "rtl/capture.v",
    "rtl/clock_gate.v",
    "rtl/coef_ring.v",
    "rtl/dot_product.v",
    "rtl/lane_rx.v",
    "rtl/param_unit.v",
    "rtl/qr_solver.v",
    "rtl/r_address.v",
    "rtl/recip_seed.v",
    "rtl/reg_bank.v",
    "rtl/reset_sync.v",
    "rtl/ring_node.v",
    "rtl/rotation_engine.v",
    "rtl/row_store.v",
    "rtl/rsqrt_seed.v",
    "rtl/run_status.v",
    "rtl/serial_multiplier.v",
    "rtl/solver_sched.v",
    "rtl/sram_128x64.v",
    "rtl/sram_256x128.v",
    "rtl/sync_cell.v",
    "rtl/similaun_dpd.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "orxa_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "orxb_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "orxa_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "orxb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "similaun_dpd_tb",
    "files": [
      "tb/dpd_case.sv",
      "tb/similaun_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fullscale",
      "+test=align",
      "+test=bands",
      "+test=ring",
      "+test=sweep_start",
      "+test=core_reset",
      "+test=lane_reset",
      "+test=ring_reset",
      "+test=all_resets +seed=2",
      "+test=overflow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Goldschmidt division implementation"
    ]
  }
}
