{
  "top": "ct_slice",
  "files": [
    "rtl/ct_pkg.sv",
    "rtl/ct_reset_seen.svh",
    "rtl/ct_slice.sv",
    "rtl/ct_slice_compare.sv",
    "rtl/ct_slice_overflow.sv",
    "rtl/ct_slice_pending.sv",
    "rtl/ct_slice_sweep.sv",
    "rtl/ct_slice_verdict.sv",
    "rtl/ct_slice_write_buffer.sv",
    "rtl/ct_sram_256x128.sv",
    "rtl/ct_clock_gate.sv",
    "rtl/ct_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ct_top_tb",
    "files": [
      "rtl/ct_async_fifo.sv",
      "rtl/ct_backend_table.sv",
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
      "rtl/ct_sram_256x256.sv",
      "rtl/ct_table_writer.sv",
      "rtl/ct_top.sv",
      "tb/ct_model.sv",
      "tb/ct_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ct_slice/config.mk",
    "sdc": [
      "constraints/ct_slice.sdc"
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