{
  "top": "yice_top",
  "files": [
    "build/eco/src/rtl/yice_pkg.sv",
    "build/eco/src/rtl/yice_mult.sv",
    "build/eco/src/rtl/yice_sram.sv",
    "build/eco/src/rtl/chan_sat.sv",
    "build/eco/src/rtl/chan_rtab.sv",
    "build/eco/src/rtl/chan_cfg.sv",
    "build/eco/src/rtl/chan_seq.sv",
    "build/eco/src/rtl/chan_symbuf.sv",
    "build/eco/src/rtl/chan_tables.sv",
    "build/eco/src/rtl/chan_gain.sv",
    "build/eco/src/rtl/chan_qam.sv",
    "build/eco/src/rtl/chan_resid.sv",
    "build/eco/src/rtl/chan_update.sv",
    "build/eco/src/rtl/chan_reeq.sv",
    "build/eco/src/rtl/yice_chan.sv",
    "build/eco/src/rtl/yice_sync.sv",
    "build/eco/src/rtl/yice_rst_sync.sv",
    "build/eco/src/rtl/yice_icg.sv",
    "build/eco/src/rtl/yice_clk_mux.sv",
    "build/eco/src/rtl/yice_pll.sv",
    "build/eco/src/rtl/yice_pll_seq.sv",
    "build/eco/src/rtl/yice_clk_ctrl.sv",
    "build/eco/src/rtl/yice_fft_rx.sv",
    "build/eco/src/rtl/yice_in_fifo.sv",
    "build/eco/src/rtl/yice_cfg.sv",
    "build/eco/src/rtl/yice_smp_dist.sv",
    "build/eco/src/rtl/yice_station.sv",
    "build/eco/src/rtl/yice_port_ctrl.sv",
    "build/eco/src/rtl/yice_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ref",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "clk_fft",
      "period_ns": 2.44140625,
      "target_ns": 2.44140625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fft_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yice_tb",
    "files": [
      "model/yice_pll_ctl.sv",
      "build/eco/src/tb/yice_ref.sv",
      "build/eco/src/tb/yice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=lock_loss",
      "+test=init",
      "+test=early_last",
      "+test=drop",
      "+test=gain",
      "+test=correlated",
      "+test=skip_full",
      "+test=skip_fill",
      "+test=skip_mid",
      "+test=skip_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/yice_ref.sv",
  "macros": [
    "fakeram_256x128",
    "yice_pll",
    "yice_chan"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "build/eco/src/constraints/yice_top.func.sdc",
      "build/eco/src/constraints/yice_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
