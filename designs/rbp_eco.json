{
  "top": "rbp",
  "files": [
    "build/eco/rtl/common/rbp_pkg.sv",
    "build/eco/rtl/common/rbp_clock_gate.sv",
    "build/eco/rtl/common/rbp_reset_sync.sv",
    "build/eco/rtl/common/rbp_rf_128x64.sv",
    "build/eco/rtl/common/rbp_ring_node.sv",
    "build/eco/rtl/common/rbp_sram_256x128.sv",
    "build/eco/rtl/common/rbp_sram_256x64.sv",
    "build/eco/rtl/common/rbp_sram_64x256.sv",
    "build/eco/rtl/common/rbp_sync.sv",
    "build/eco/rtl/rqs/rqs.sv",
    "build/eco/rtl/rqs/rqs_bank.sv",
    "build/eco/rtl/rqs/rqs_bank_channel.sv",
    "build/eco/rtl/rqs/rqs_consume.sv",
    "build/eco/rtl/rqs/rqs_decode.sv",
    "build/eco/rtl/rqs/rqs_pasid_match.sv",
    "build/eco/rtl/rqs/rqs_queue_state.sv",
    "build/eco/rtl/rqs/rqs_refill.sv",
    "build/eco/rtl/rqs/rqs_regs.sv",
    "build/eco/rtl/rqs/rqs_round_robin.sv",
    "build/eco/rtl/rqs/rqs_select.sv",
    "build/eco/rtl/rqs/rqs_slot_match.sv",
    "build/eco/rtl/rqs/rqs_slots.sv",
    "build/eco/rtl/rqs/rqs_walk.sv",
    "build/eco/rtl/xta/xta.sv",
    "build/eco/rtl/xta/xta_completion.sv",
    "build/eco/rtl/xta/xta_dtc.sv",
    "build/eco/rtl/xta/xta_fetch.sv",
    "build/eco/rtl/xta/xta_fifo.sv",
    "build/eco/rtl/xta/xta_fill_bus.sv",
    "build/eco/rtl/xta/xta_find_first.sv",
    "build/eco/rtl/xta/xta_gated_register.sv",
    "build/eco/rtl/xta/xta_inv.sv",
    "build/eco/rtl/xta/xta_lookup.sv",
    "build/eco/rtl/xta/xta_range_match.sv",
    "build/eco/rtl/xta/xta_regs.sv",
    "build/eco/rtl/xta/xta_request.sv",
    "build/eco/rtl/xta/xta_skid_buffer.sv",
    "build/eco/rtl/xta/xta_staging.sv",
    "build/eco/rtl/xta/xta_tag_pool.sv",
    "build/eco/rtl/rbp/rbp.sv",
    "build/eco/rtl/rbp/rbp_consume_spine.sv",
    "build/eco/rtl/rbp/rbp_doorbell.sv",
    "build/eco/rtl/rbp/rbp_fill_spine.sv",
    "build/eco/rtl/rbp/rbp_inv_gather.sv",
    "build/eco/rtl/rbp/rbp_refill_spine.sv",
    "build/eco/rtl/rbp/rbp_response_path.sv",
    "build/eco/rtl/rbp/rbp_ring_egress.sv",
    "build/eco/rtl/rbp/rbp_ring_ingress.sv",
    "build/eco/rtl/rbp/rbp_top_regs.sv"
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
    "top": "rbp_tb",
    "files": [
      "build/eco/tb/rbp_ref_pkg.sv",
      "build/eco/tb/rbp_tb_host.sv",
      "build/eco/tb/rbp_tb_consume.sv",
      "build/eco/tb/rbp_tb_ring.sv",
      "build/eco/tb/rbp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset +more=reset_inflight",
      "+test=backpressure +more=intake_entries",
      "+test=capacity +more=stray_completion",
      "+test=dr1 +more=global_match,pasid_match",
      "+test=dr2 +more=revoked_entries",
      "+test=dr4 +more=slot_ranges",
      "+test=dr5 +more=dtc_ways",
      "+test=dr6",
      "+test=cases +more=inuse_invalidation",
      "+test=registers +more=global_reset,ring_rearm",
      "+test=murphi +more=global_change,pasid_change"
    ]
  },
  "spec": null,
  "model": "build/eco/tb/rbp_ref_pkg.sv",
  "macros": [
    "rqs",
    "xta",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rbp/setup.tcl",
    "sdc": [
      "constraints/rbp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_buffers_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
