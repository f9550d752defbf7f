{
  "top": "merge_bank",
  "files": [
    "rtl/wbm_pkg.sv",
    "rtl/bank_control.sv",
    "rtl/bank_correct.sv",
    "rtl/bank_encode.sv",
    "rtl/bank_line_array.sv",
    "rtl/bank_lookup.sv",
    "rtl/bank_merge.sv",
    "rtl/bank_op_buffer.sv",
    "rtl/bank_request_queue.sv",
    "rtl/bank_tag_array.sv",
    "rtl/bank_valid_state.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_32x46.sv",
    "rtl/merge_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "garmisch_wbm_tb",
    "files": [
      "rtl/capture_clock_control.sv",
      "rtl/clock_buffer.sv",
      "rtl/clock_divider.sv",
      "rtl/clock_gate.sv",
      "rtl/clock_mux.sv",
      "rtl/clock_reset_test.sv",
      "rtl/core_registers.sv",
      "rtl/crossbar.sv",
      "rtl/delay_cell.sv",
      "rtl/garmisch_wbm.sv",
      "rtl/ingress.sv",
      "rtl/ingress_match.sv",
      "rtl/lockup_latch.sv",
      "rtl/mop_arbiter.sv",
      "rtl/mop_dispatch.sv",
      "rtl/order_tracker.sv",
      "rtl/outbound_queue.sv",
      "rtl/register_block.sv",
      "rtl/reset_control.sv",
      "rtl/rmw_engine.sv",
      "rtl/scan_ports.sv",
      "rtl/signal_and.sv",
      "rtl/signal_buffer.sv",
      "rtl/sram_64x256.sv",
      "rtl/stagger_delay_line.sv",
      "rtl/sync_cell.sv",
      "rtl/write_encoder.sv",
      "model/wbm_ref_pkg.sv",
      "tb/wbm_tb_pkg.sv",
      "tb/garmisch_wbm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=same_line",
      "+test=whole_words",
      "+test=ecc",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets",
      "+test=hit_latency",
      "+test=backpressure",
      "+test=flush",
      "+test=registers"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/interface.rst",
  "model": "model/wbm_ref_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/merge_bank.mk",
    "sdc": [
      "constraints/merge_bank_func.sdc"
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
