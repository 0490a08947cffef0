{
  "top": "tps_top",
  "files": [
    "rtl/tps_pkg.sv",
    "rtl/tps_clock_gate.sv",
    "rtl/tps_fifo.sv",
    "rtl/tps_priority.sv",
    "rtl/tps_find_first.sv",
    "rtl/tps_rf_128x64.sv",
    "rtl/tps_rf_64x64.sv",
    "rtl/tps_slice_regs.sv",
    "rtl/tps_slice_tokens.sv",
    "rtl/tps_slice_core.sv",
    "rtl/tps_slice.sv",
    "rtl/tps_sync.sv",
    "rtl/tps_reset_sync.sv",
    "rtl/tps_time_base.sv",
    "rtl/tps_dispatch.sv",
    "rtl/tps_port_arbiter.sv",
    "rtl/tps_csr.sv",
    "rtl/tps_pass_through.sv",
    "rtl/tps_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_csr",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tps_tb",
    "files": [
      "tb/tps_tb_dma.sv",
      "tb/tps_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pacing,frames",
      "+test=hazards",
      "+test=early,scrub_head",
      "+test=credit,credit_reload",
      "+test=wrap,slot_change",
      "+test=slow",
      "+test=resets",
      "+test=csr",
      "+test=sweep",
      "+test=upkeep,scrub_load",
      "+test=order"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/tps_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "tps_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tps_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_departures_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
