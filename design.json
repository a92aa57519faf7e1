{
  "top": "ct_top",
  "files": [
    "rtl/ct_pkg.sv",
    "rtl/ct_reset_seen.svh",
    "rtl/ct_async_fifo.sv",
    "rtl/ct_backend_table.sv",
    "rtl/ct_clock_gate.sv",
    "rtl/ct_counters.sv",
    "rtl/ct_crc32.sv",
    "rtl/ct_delay_line.sv",
    "rtl/ct_dispatch.sv",
    "rtl/ct_epoch.sv",
    "rtl/ct_fifo.sv",
    "rtl/ct_input_buffer.sv",
    "rtl/ct_merge.sv",
    "rtl/ct_registers.sv",
    "rtl/ct_reset_sync.sv",
    "rtl/ct_ring_node.sv",
    "rtl/ct_slice.sv",
    "rtl/ct_slice_compare.sv",
    "rtl/ct_slice_overflow.sv",
    "rtl/ct_slice_pending.sv",
    "rtl/ct_slice_sweep.sv",
    "rtl/ct_slice_verdict.sv",
    "rtl/ct_slice_write_buffer.sv",
    "rtl/ct_sram_256x128.sv",
    "rtl/ct_sram_256x256.sv",
    "rtl/ct_sync.sv",
    "rtl/ct_table_writer.sv",
    "rtl/ct_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ct_top_tb",
    "files": [
      "tb/ct_model.sv",
      "tb/ct_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pressure",
      "+test=follow",
      "+test=aging",
      "+test=directed +then=install",
      "+test=overflow",
      "+test=table",
      "+test=resets",
      "+test=reset_sweep +seed=1",
      "+test=reset_sweep +seed=2",
      "+test=reset_sweep +seed=3",
      "+test=ring"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ct_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "ct_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ct_top/config.mk",
    "sdc": [
      "constraints/ct_top.sdc"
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