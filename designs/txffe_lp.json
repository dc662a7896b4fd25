{
  "top": "txffe",
  "files": [
    "rtl/ffe_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/fwd_clk_gen.sv",
    "rtl/ffe_csa.sv",
    "rtl/ffe_sample.sv",
    "rtl/ffe_tables.sv",
    "rtl/ffe_half.sv",
    "rtl/lane_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_gen.sv",
    "rtl/sync_2ff.sv",
    "rtl/pat_ram.sv",
    "rtl/lane_src.sv",
    "rtl/corridor.sv",
    "rtl/reg_if.sv",
    "rtl/cfg_regs.sv",
    "rtl/cap_ram.sv",
    "rtl/cap_if.sv",
    "rtl/tap_ram.sv",
    "rtl/droop_adapt.sv",
    "rtl/tbl_build.sv",
    "rtl/txffe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.903,
      "target_ns": 0.903
    },
    {
      "port": "cap_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "reg_clk",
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
      "port": "cap_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txffe_tb",
    "files": [
      "tb/txffe_tb_pkg.sv",
      "tb/txffe_cap_source.sv",
      "tb/txffe_scoreboard.sv",
      "tb/txffe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sources +reg_ns=2.5",
      "+test=patterns +reg_ns=1.25",
      "+test=tables +reg_ns=2.5",
      "+test=registers +reg_ns=2.5 +cap_ns=2",
      "+test=capture +reg_ns=2.5 +cap_ns=1.5",
      "+test=writeback +reg_ns=2.5 +cap_ns=1.5",
      "+test=resets",
      "+test=handshake +reg_ns=2.5 +cap_ns=1.5",
      "+test=minreset +seed=2 +verilator+rand+reset+2",
      "+test=frontreset +reg_ns=0.5",
      "+test=frontedges"
    ],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/spec.rst",
  "model": "model/txffe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x28",
    "ffe_half"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/txffe_lp/config.mk",
    "sdc": [
      "constraints/txffe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 96
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of a High-Order FIR Filter Based on FPGA"
    ]
  }
}
