{
  "top": "msa_station",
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
    "rtl/station/msa_station.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5188,
      "target_ns": 7.5188
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "navsari_msa_tb",
    "files": [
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
      "rtl/top/navsari_msa.sv",
      "tb/navsari_msa_tb_pkg.sv",
      "tb/navsari_msa_tb.sv"
    ],
    "inc": [],
    "defines": {
      "MSA_METAL_REVISION": "0"
    },
    "data": [],
    "seconds": 40,
    "instance": "dut.u_station0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets +id_revision=30",
      "+test=crossing_resets",
      "+test=ahb,fabric_release +id_revision=30",
      "+test=links,handover,load_join,load_reach",
      "+test=stale,old_run_pause,old_run_reload,old_run_resync",
      "+test=reprogram",
      "+test=quality",
      "+test=capture"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/msa_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/msa_station/config.mk",
    "sdc": [
      "constraints/msa_station.func.sdc"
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
