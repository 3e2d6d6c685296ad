{
  "top": "wimberley_drr",
  "files": [
    "rtl/wdrr_pkg.sv",
    "rtl/wdrr_sync.sv",
    "rtl/wdrr_clock_gate.sv",
    "rtl/wdrr_clock_mux.sv",
    "rtl/wdrr_sram_256x128.sv",
    "rtl/wdrr_sram_64x256.sv",
    "rtl/skid_buffer.sv",
    "rtl/chunk_table.sv",
    "rtl/cmd_ingress.sv",
    "rtl/config_regs.sv",
    "rtl/carry_save_level.sv",
    "rtl/fp32_add.sv",
    "rtl/fp32_multiply.sv",
    "rtl/fp32_multiply_add.sv",
    "rtl/bounds_xform.sv",
    "rtl/reciprocal.sv",
    "rtl/screen_edge.sv",
    "rtl/screen_project.sv",
    "rtl/owner_test.sv",
    "rtl/dirty_flags.sv",
    "rtl/dirty_search.sv",
    "rtl/walk_engine.sv",
    "rtl/state_tracker.sv",
    "rtl/chunk_assembler.sv",
    "rtl/out_queue.sv",
    "rtl/issue_ctrl.sv",
    "rtl/retire_window.sv",
    "rtl/d2d_fifo.sv",
    "rtl/d2d_count_crossing.sv",
    "rtl/d2d_link.sv",
    "rtl/wimberley_drr.sv"
  ],
  "inc": [],
  "defines": {
    "WDRR_LANES": 4
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "d2d_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "d2d_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wdrr_tb",
    "files": [
      "tb/wdrr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=workload +seed=1",
      "+test=reset_start +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=core_reset +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=d2d_reset +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=both_resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=clock_stop +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=merge_race +seed=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wdrr_model.py",
  "macros": [
    {
      "name": "fakeram_256x128"
    },
    {
      "name": "fakeram7_64x256",
      "model": [
        "tb/models/fakeram7_64x256.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chunk_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
