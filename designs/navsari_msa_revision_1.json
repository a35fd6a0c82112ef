{
  "top": "navsari_msa",
  "files": [
    "rtl/common/msa_pkg.sv",
    "rtl/common/msa_sync.sv",
    "rtl/common/msa_reset_sync.sv",
    "rtl/common/msa_clock_gate.sv",
    "rtl/common/msa_bank.sv",
    "rtl/station/msa_link_rx.sv",
    "rtl/station/msa_station_banks.sv",
    "rtl/station/msa_filter.sv",
    "rtl/station/msa_window.sv",
    "rtl/station/msa_best_two.sv",
    "rtl/station/msa_station_regs.sv",
    "rtl/station/msa_station.sv",
    "rtl/top/msa_ahb_slave.sv",
    "rtl/top/msa_cfg_bridge.sv",
    "rtl/top/msa_revision.sv",
    "rtl/top/msa_top_regs.sv",
    "rtl/top/msa_cfg_bus.sv",
    "rtl/top/msa_pacing.sv",
    "rtl/top/msa_sum_capture.sv",
    "rtl/top/msa_top_banks.sv",
    "rtl/top/msa_track_in.sv",
    "rtl/top/msa_correlator.sv",
    "rtl/top/msa_builder.sv",
    "rtl/top/msa_selector.sv",
    "rtl/top/msa_trig_out.sv",
    "rtl/top/navsari_msa.sv"
  ],
  "inc": [],
  "defines": {
    "MSA_METAL_REVISION": "1"
  },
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
      "tb/navsari_msa_tb_pkg.sv",
      "tb/navsari_msa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets +id_revision=31",
      "+test=crossing_resets",
      "+test=ahb,fabric_release +id_revision=31",
      "+test=links,handover,load_join,load_reach",
      "+test=stale,old_run_pause,old_run_reload,old_run_resync",
      "+test=reprogram",
      "+test=quality",
      "+test=capture",
      "+test=own_mask",
      "+test=trig_options +id_revision=31"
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
