{
  "top": "yampa_rob",
  "files": [
    "rtl/yampa_rob_pkg.sv",
    "rtl/yampa_rob_sync.sv",
    "rtl/yampa_rob_reset_sync.sv",
    "rtl/yampa_rob_clock_gate.sv",
    "rtl/yampa_rob_regfile.sv",
    "rtl/yampa_rob_handshake_src.sv",
    "rtl/yampa_rob_handshake_dst.sv",
    "rtl/yampa_rob_dispatch.sv",
    "rtl/yampa_rob_rename.sv",
    "rtl/yampa_rob_result_cache.sv",
    "rtl/yampa_rob_operand.sv",
    "rtl/yampa_rob_status.sv",
    "rtl/yampa_rob_writeback.sv",
    "rtl/yampa_rob_write_queue.sv",
    "rtl/yampa_rob_retire.sv",
    "rtl/yampa_rob_arf.sv",
    "rtl/yampa_rob_fill.sv",
    "rtl/yampa_rob_csr.sv",
    "rtl/yampa_rob_apb.sv",
    "rtl/yampa_rob.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yampa_rob_tb",
    "files": [
      "tb/yampa_rob_model.sv",
      "tb/yampa_rob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=flush +seed=1",
      "+test=flush +seed=2",
      "+test=wrap,reuse +seed=1",
      "+test=hold,cachehold +seed=1",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=apb +seed=1",
      "+test=apb +seed=2",
      "+test=killcredit +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/yampa_rob_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/yampa_rob_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_retire_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Study of reorder buffer in superscalar processors (Zhang He, 2009)",
      "An energy-efficient combining way selection technique for the instruction cache of superscalar processors (Xie et al., 2011)"
    ]
  }
}