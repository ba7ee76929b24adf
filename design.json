{
  "top": "sce",
  "files": [
    "rtl/sce_sync.sv",
    "rtl/sce_clock_gate.sv",
    "rtl/sce_sram_bank.sv",
    "rtl/sce_sram_row.sv",
    "rtl/sce_sram_diff.sv",
    "rtl/sce_carry_save.sv",
    "rtl/sce_lane.sv",
    "rtl/sce_aligner.sv",
    "rtl/sce_compound.sv",
    "rtl/sce_motion.sv",
    "rtl/sce_rowbuf.sv",
    "rtl/sce_frame_seq.sv",
    "rtl/sce_ring.sv",
    "rtl/sce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "clk_ring",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sce_tb",
    "files": [
      "tb/sce_tb_pkg.sv",
      "tb/sce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ring",
      "+test=stalls",
      "+test=stalls +case=tests/cases/restart.txt +seed=2",
      "+test=errors",
      "+test=restart",
      "+test=coverage",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sce_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
