{
  "top": "rqs",
  "files": [
    "rtl/common/rbp_pkg.sv",
    "rtl/common/rbp_clock_gate.sv",
    "rtl/common/rbp_sync.sv",
    "rtl/common/rbp_ring_node.sv",
    "rtl/common/rbp_sram_256x128.sv",
    "rtl/rqs/rqs.sv",
    "rtl/rqs/rqs_bank.sv",
    "rtl/rqs/rqs_bank_channel.sv",
    "rtl/rqs/rqs_consume.sv",
    "rtl/rqs/rqs_decode.sv",
    "rtl/rqs/rqs_pasid_match.sv",
    "rtl/rqs/rqs_queue_state.sv",
    "rtl/rqs/rqs_refill.sv",
    "rtl/rqs/rqs_regs.sv",
    "rtl/rqs/rqs_round_robin.sv",
    "rtl/rqs/rqs_select.sv",
    "rtl/rqs/rqs_slot_match.sv",
    "rtl/rqs/rqs_slots.sv",
    "rtl/rqs/rqs_walk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rbp_tb",
    "files": [
      "rtl/common/rbp_reset_sync.sv",
      "rtl/common/rbp_rf_128x64.sv",
      "rtl/common/rbp_sram_256x64.sv",
      "rtl/common/rbp_sram_64x256.sv",
      "rtl/xta/xta.sv",
      "rtl/xta/xta_completion.sv",
      "rtl/xta/xta_dtc.sv",
      "rtl/xta/xta_fetch.sv",
      "rtl/xta/xta_fifo.sv",
      "rtl/xta/xta_fill_bus.sv",
      "rtl/xta/xta_find_first.sv",
      "rtl/xta/xta_gated_register.sv",
      "rtl/xta/xta_inv.sv",
      "rtl/xta/xta_lookup.sv",
      "rtl/xta/xta_range_match.sv",
      "rtl/xta/xta_regs.sv",
      "rtl/xta/xta_request.sv",
      "rtl/xta/xta_skid_buffer.sv",
      "rtl/xta/xta_staging.sv",
      "rtl/xta/xta_tag_pool.sv",
      "rtl/rbp/rbp.sv",
      "rtl/rbp/rbp_consume_spine.sv",
      "rtl/rbp/rbp_doorbell.sv",
      "rtl/rbp/rbp_fill_spine.sv",
      "rtl/rbp/rbp_inv_gather.sv",
      "rtl/rbp/rbp_refill_spine.sv",
      "rtl/rbp/rbp_response_path.sv",
      "rtl/rbp/rbp_ring_egress.sv",
      "rtl/rbp/rbp_ring_ingress.sv",
      "rtl/rbp/rbp_top_regs.sv",
      "tb/rbp_ref_pkg.sv",
      "tb/rbp_tb_host.sv",
      "tb/rbp_tb_consume.sv",
      "tb/rbp_tb_ring.sv",
      "tb/rbp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset +more=reset_inflight",
      "+test=backpressure +more=intake_entries",
      "+test=capacity +more=stray_completion",
      "+test=dr1 +more=pasid_match",
      "+test=dr2 +more=revoked_entries",
      "+test=dr4 +more=slot_ranges",
      "+test=dr5 +more=dtc_ways",
      "+test=dr6",
      "+test=cases +more=inuse_invalidation",
      "+test=registers +more=ring_rearm",
      "+test=murphi +more=pasid_change"
    ],
    "instance": "dut.u_rqs0"
  },
  "spec": null,
  "model": "tb/rbp_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rqs/setup.tcl",
    "sdc": [
      "constraints/rqs.func.sdc"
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
