{
  "top": "l1d",
  "files": [
    "rtl/l1d_sync.sv",
    "rtl/l1d_reset_sync.sv",
    "rtl/l1d_clock_gate.sv",
    "rtl/l1d_sram_data.sv",
    "rtl/l1d_sram_tag.sv",
    "rtl/l1d_color_pred.sv",
    "rtl/l1d_tag_match.sv",
    "rtl/l1d_way_mux.sv",
    "rtl/l1d_load_align.sv",
    "rtl/l1d_store_buffer.sv",
    "rtl/l1d_line_buffers.sv",
    "rtl/l1d_l2_link.sv",
    "rtl/l1d_apb_regs.sv",
    "rtl/l1d_bist.sv",
    "rtl/l1d_pipe.sv",
    "rtl/l1d.sv"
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
    "top": "l1d_tb",
    "files": [
      "tb/l1d_ref_model.sv",
      "tb/l1d_l2_model.sv",
      "tb/l1d_core_model.sv",
      "tb/l1d_traffic.sv",
      "tb/l1d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=hits",
      "+test=replay",
      "+test=stores",
      "+test=evict",
      "+test=invalidate",
      "+test=credits",
      "+test=drain",
      "+test=random +seed=1",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=bist"
    ]
  },
  "spec": "doc/architecture.rst",
  "model": "tb/l1d_ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accesses_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
