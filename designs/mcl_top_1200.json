{
  "top": "mcl_top",
  "files": [
    "rtl/mcl_pkg.sv",
    "rtl/mcl_clock_gate.sv",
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
    "rtl/mcl_slice.sv",
    "rtl/mcl_slice_credit.sv",
    "rtl/mcl_slice_over_port.sv",
    "rtl/mcl_slice_queue.sv",
    "rtl/mcl_slice_table.sv",
    "rtl/mcl_slice_walker.sv",
    "rtl/mcl_sram_256x64.sv",
    "rtl/mcl_sync.sv",
    "rtl/mcl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "mcl_tb",
    "files": [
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
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mcl_model.sv",
  "macros": [
    "fakeram_256x64",
    "mcl_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mcl_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
