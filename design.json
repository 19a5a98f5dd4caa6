{
  "top": "dir_slice",
  "files": [
    "rtl/dir_pkg.sv",
    "rtl/ack_ingress.sv",
    "rtl/clock_gate.sv",
    "rtl/dir_bank.sv",
    "rtl/dir_bank_decide.sv",
    "rtl/dir_bank_fifo.sv",
    "rtl/dir_bank_lookup.sv",
    "rtl/dir_slice.sv",
    "rtl/dir_sram.sv",
    "rtl/egress.sv",
    "rtl/ingress.sv",
    "rtl/rec_sram.sv",
    "rtl/reg_file.sv",
    "rtl/reg_port.sv",
    "rtl/req_xbar.sv",
    "rtl/reset_sync.sv",
    "rtl/result_xbar.sv",
    "rtl/sync2.sv",
    "rtl/txn_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dir_slice_tb",
    "files": [
      "model/dir_model.sv",
      "tb/dir_bench.sv",
      "tb/dir_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=directed",
      "+test=arbitration",
      "+test=regport",
      "+test=resets",
      "+test=reset_traffic",
      "+test=reset_regport",
      "+test=parity_exclusive",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=broadcast_heavy"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dir_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pnr.mk",
    "sdc": [
      "constraints/dir_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
