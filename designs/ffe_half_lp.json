{
  "top": "ffe_half",
  "files": [
    "rtl/ffe_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/fwd_clk_gen.sv",
    "rtl/ffe_csa.sv",
    "rtl/ffe_sample.sv",
    "rtl/ffe_tables.sv",
    "rtl/ffe_half.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.903,
      "target_ns": 0.903
    }
  ],
  "reset": {
    "port": "core_srst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "txffe_tb",
    "files": [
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
      "rtl/txffe.sv",
      "sim/fakeram_256x64.v",
      "sim/fakeregfile_128x64.v",
      "sim/fakeram7_64x28.v",
      "tb/txffe_tb_pkg.sv",
      "tb/txffe_cap_source.sv",
      "tb/txffe_scoreboard.sv",
      "tb/txffe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_half0",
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
      "+test=xcheck"
    ],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/spec.rst",
  "model": "model/txffe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ffe_half_lp/config.mk",
    "sdc": [
      "constraints/ffe_half.sdc"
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
