{
  "top": "navsari_msa",
  "files": [
    "build/release_1_3/src/rtl/common/msa_pkg.sv",
    "build/release_1_3/src/rtl/common/msa_sync.sv",
    "build/release_1_3/src/rtl/common/msa_reset_sync.sv",
    "build/release_1_3/src/rtl/common/msa_clock_gate.sv",
    "build/release_1_3/src/rtl/common/msa_bank.sv",
    "build/release_1_3/src/rtl/station/msa_link_rx.sv",
    "build/release_1_3/src/rtl/station/msa_station_banks.sv",
    "build/release_1_3/src/rtl/station/msa_filter.sv",
    "build/release_1_3/src/rtl/station/msa_window.sv",
    "build/release_1_3/src/rtl/station/msa_best_two.sv",
    "build/release_1_3/src/rtl/station/msa_station_regs.sv",
    "build/release_1_3/src/rtl/station/msa_station.sv",
    "build/release_1_3/src/rtl/top/msa_ahb_slave.sv",
    "build/release_1_3/src/rtl/top/msa_cfg_bridge.sv",
    "build/release_1_3/src/rtl/top/msa_top_regs.sv",
    "build/release_1_3/src/rtl/top/msa_cfg_bus.sv",
    "build/release_1_3/src/rtl/top/msa_pacing.sv",
    "build/release_1_3/src/rtl/top/msa_sum_capture.sv",
    "build/release_1_3/src/rtl/top/msa_top_banks.sv",
    "build/release_1_3/src/rtl/top/msa_track_in.sv",
    "build/release_1_3/src/rtl/top/msa_correlator.sv",
    "build/release_1_3/src/rtl/top/msa_builder.sv",
    "build/release_1_3/src/rtl/top/msa_selector.sv",
    "build/release_1_3/src/rtl/top/msa_trig_out.sv",
    "build/release_1_3/src/rtl/top/navsari_msa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5188,
      "target_ns": 7.5188
    },
    {
      "port": "fab_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "navsari_msa_tb",
    "files": [
      "build/release_1_3/src/tb/navsari_msa_tb_pkg.sv",
      "build/release_1_3/src/tb/navsari_msa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=crossing_resets",
      "+test=ahb",
      "+test=links",
      "+test=stale",
      "+test=reprogram",
      "+test=quality",
      "+test=capture",
      "+test=own_mask",
      "+test=trig_options"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/msa_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "msa_station"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/navsari_msa/config.mk",
    "sdc": [
      "constraints/navsari_msa.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_crossing",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
