{
  "top": "wpf_top",
  "files": [
    "rtl/common/wpf_sync.sv",
    "rtl/common/wpf_clock_gate.sv",
    "rtl/common/wpf_macro_clock_gate.sv",
    "rtl/slice/wpf_load_register.sv",
    "rtl/slice/wpf_port_queue.sv",
    "rtl/slice/wpf_bank_arbiter.sv",
    "rtl/slice/wpf_crossbar.sv",
    "rtl/slice/wpf_bank_ram.sv",
    "rtl/slice/wpf_bank_clear.sv",
    "rtl/slice/wpf_lookup.sv",
    "rtl/slice/wpf_marked_queue.sv",
    "rtl/slice/wpf_watch_entries.sv",
    "rtl/slice/wpf_confirm_lane.sv",
    "rtl/slice/wpf_log_space.sv",
    "rtl/slice/wpf_log_staging.sv",
    "rtl/slice/wpf_log_ram.sv",
    "rtl/slice/wpf_log_fifo.sv",
    "rtl/slice/wpf_slice_regs.sv",
    "rtl/slice/wpf_slice.sv",
    "rtl/top/wpf_reset.sv",
    "rtl/top/wpf_timestamp.sv",
    "rtl/top/wpf_band.sv",
    "rtl/top/wpf_transport.sv",
    "rtl/top/wpf_merge.sv",
    "rtl/top/wpf_trace.sv",
    "rtl/top/wpf_sequencer.sv",
    "rtl/top/wpf_regport.sv",
    "rtl/top/wpf_regblock.sv",
    "rtl/top/wpf_top.sv"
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wpf_top_tb",
    "files": [
      "tb/wpf_tb_pkg.sv",
      "tb/wpf_top_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=conflict",
      "+test=backpressure",
      "+test=registers",
      "+test=trigger",
      "+test=shift",
      "+test=reset_short",
      "+test=log_share"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wpf.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "wpf_slice"
  ],
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/wpf_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_events_per_cycle",
    "claimed": null
  }
}
