{
  "top": "rae_slice",
  "files": [
    "rtl/rae_pkg.sv",
    "rtl/rae_slice.sv",
    "rtl/rae_ingress_fifo.sv",
    "rtl/rae_page_table.sv",
    "rtl/rae_bucket_store.sv",
    "rtl/rae_dispatch.sv",
    "rtl/rae_batch_count.sv",
    "rtl/rae_reply_store.sv",
    "rtl/rae_rr_arbiter.sv",
    "rtl/rae_slice_age_order.sv",
    "rtl/rae_slice_oldest.sv",
    "rtl/rae_lane.sv",
    "rtl/rae_apply_alu.sv",
    "rtl/rae_mem_arb.sv",
    "rtl/rae_skid_buffer.sv",
    "rtl/rae_lane_queue.sv",
    "rtl/rae_lane_round_robin.sv",
    "rtl/rae_clock_gate.sv",
    "rtl/rae_sram_256x64.sv",
    "rtl/rae_regfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "rae_tb",
    "files": [
      "rtl/rae_top_pkg.sv",
      "rtl/rae_batch_table.sv",
      "rtl/rae_core_config.sv",
      "rtl/rae_csr.sv",
      "rtl/rae_reg_slice.sv",
      "rtl/rae_reply_gather.sv",
      "rtl/rae_reset_sync.sv",
      "rtl/rae_rx_unpack.sv",
      "rtl/rae_staging_queue.sv",
      "rtl/rae_sync.sv",
      "rtl/rae_top.sv",
      "rtl/rae_top_mem_port.sv",
      "tb/rae_tb_pkg.sv",
      "tb/rae_scoreboard.sv",
      "tb/rae_mem_model.sv",
      "tb/rae_ahb_master.sv",
      "tb/rae_rx_driver.sv",
      "tb/rae_reply_checker.sv",
      "tb/rae_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=short_batches",
      "+test=ordering",
      "+test=drains",
      "+test=hold_release",
      "+test=one_slice",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=backpressure",
      "+test=malformed",
      "+test=csr",
      "+test=case"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rae_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rae_slice.sdc"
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