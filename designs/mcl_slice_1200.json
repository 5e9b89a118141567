{
  "top": "mcl_slice",
  "files": [
    "rtl/mcl_pkg.sv",
    "rtl/mcl_sram_256x64.sv",
    "rtl/mcl_clock_gate.sv",
    "rtl/mcl_slice_credit.sv",
    "rtl/mcl_slice_over_port.sv",
    "rtl/mcl_slice_queue.sv",
    "rtl/mcl_slice_table.sv",
    "rtl/mcl_slice_walker.sv",
    "rtl/mcl_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mcl_tb",
    "files": [
      "rtl/mcl_core_reset.sv",
      "rtl/mcl_lookup.sv",
      "rtl/mcl_lookup_arbiter.sv",
      "rtl/mcl_lookup_credit.sv",
      "rtl/mcl_lookup_dispatch.sv",
      "rtl/mcl_lookup_receive.sv",
      "rtl/mcl_lookup_request.sv",
      "rtl/mcl_lookup_result.sv",
      "rtl/mcl_lookup_slot.sv",
      "rtl/mcl_lookup_window.sv",
      "rtl/mcl_reg_core.sv",
      "rtl/mcl_reg_port.sv",
      "rtl/mcl_reg_reset.sv",
      "rtl/mcl_reset_sync.sv",
      "rtl/mcl_sync.sv",
      "rtl/mcl_top.sv",
      "model/mcl_model.sv",
      "tb/mcl_tb_tables.sv",
      "tb/mcl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=throughput",
      "+test=virus",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=chains",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=regs"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/plan.rst",
  "model": "model/mcl_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mcl_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
