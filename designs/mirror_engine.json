{
  "top": "mirror_engine",
  "files": [
    "rtl/mirror_engine_pkg.sv",
    "rtl/crc32_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/bank_sram.sv",
    "rtl/gf_matrix.sv",
    "rtl/lane_mac.sv",
    "rtl/parity_lane.sv",
    "rtl/async_fifo.sv",
    "rtl/value_cross.sv",
    "rtl/link_tx.sv",
    "rtl/link_rx.sv",
    "rtl/stream_slice.sv",
    "rtl/partner_port.sv",
    "rtl/mirror_link.sv",
    "rtl/ingest.sv",
    "rtl/stripe_table.sv",
    "rtl/replay_table.sv",
    "rtl/lane_reader.sv",
    "rtl/scheduler.sv",
    "rtl/completion_tracker.sv",
    "rtl/register_block.sv",
    "rtl/mirror_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mirror_engine_tb",
    "files": [
      "tb/link_channel_pkg.sv",
      "tb/mirror_ref_pkg.sv",
      "tb/partner_model.sv",
      "tb/mirror_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=rmw",
      "+test=core_reset,reset_access,short_core_reset,closing_beat_rx_reset,core_reset_port",
      "+test=tx_reset,no_round,tx_reset_round,both_ends_restart",
      "+test=rx_reset,partner_power_on,counts_link_reset,restarts_each_reset",
      "+test=bad_start",
      "+test=bad_nak,timer_off,short_replay_timeout,first_frame_nak",
      "+test=delta_nak",
      "+test=partner_stream,idle_wake",
      "+test=tready_bursts",
      "+test=flow_control,partner_pause,host_stall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mirror_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "mirror_link_phy",
    "parity_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mirror_engine/config.mk",
    "sdc": [
      "constraints/mirror_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stripe_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
