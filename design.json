{
  "top": "cre_top",
  "files": [
    "rtl/common/cre_sync2.sv",
    "rtl/common/cre_reset_sync.sv",
    "rtl/common/cre_clock_gate.sv",
    "rtl/common/cre_sram_256x128.sv",
    "rtl/common/cre_sram_256x64.sv",
    "rtl/common/cre_sram_256x32.sv",
    "rtl/slice/cre_first_one16.sv",
    "rtl/slice/cre_fp32_add.sv",
    "rtl/slice/cre_prefix_add.sv",
    "rtl/slice/cre_slice_banks.sv",
    "rtl/slice/cre_slice_fifo.sv",
    "rtl/slice/cre_slice_free.sv",
    "rtl/slice/cre_slice_input.sv",
    "rtl/slice/cre_slice_metadata.sv",
    "rtl/slice/cre_slice_result.sv",
    "rtl/slice/cre_slice_rmw.sv",
    "rtl/slice/cre_slice_scrubber.sv",
    "rtl/slice/cre_slice_sequencer.sv",
    "rtl/slice/cre_slice.sv",
    "rtl/top/cre_apb_bridge.sv",
    "rtl/top/cre_config.sv",
    "rtl/top/cre_crossbar.sv",
    "rtl/top/cre_drop_counters.sv",
    "rtl/top/cre_ingress_link.sv",
    "rtl/top/cre_lookup.sv",
    "rtl/top/cre_merge.sv",
    "rtl/top/cre_result_buffer.sv",
    "rtl/top/cre_sched_arbiter.sv",
    "rtl/top/cre_sched_issue.sv",
    "rtl/top/cre_sched_list_port.sv",
    "rtl/top/cre_sched_pool.sv",
    "rtl/top/cre_sched_request.sv",
    "rtl/top/cre_sched_results.sv",
    "rtl/top/cre_sched_returns.sv",
    "rtl/top/cre_sched_shadow.sv",
    "rtl/top/cre_sched_tenant.sv",
    "rtl/top/cre_scheduler.sv",
    "rtl/top/cre_slot_channels.sv",
    "rtl/top/cre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cre_tb",
    "files": [
      "tb/cre_ref_pkg.sv",
      "tb/cre_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [],
    "seconds": 8,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=review",
      "+test=models",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=workload",
      "+test=uniform",
      "+test=mixed",
      "+test=coverage",
      "+test=stale_abort,apb_reset_edge,apb_reset_hold",
      "+test=held_link,same_header,result_epoch,result_places"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/cre_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "cre_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/cre_top.tcl",
    "sdc": [
      "flow/sdc/cre_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
