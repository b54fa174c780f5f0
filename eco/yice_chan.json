{
  "top": "yice_chan",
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
    "build/eco/src/rtl/yice_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9765625,
      "target_ns": 0.9765625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "yice_tb",
    "files": [
      "model/yice_pll_ctl.sv",
      "build/eco/src/rtl/yice_sync.sv",
      "build/eco/src/rtl/yice_rst_sync.sv",
      "build/eco/src/rtl/yice_icg.sv",
      "build/eco/src/rtl/yice_clk_mux.sv",
      "build/eco/src/rtl/yice_pll_seq.sv",
      "build/eco/src/rtl/yice_clk_ctrl.sv",
      "build/eco/src/rtl/yice_fft_rx.sv",
      "build/eco/src/rtl/yice_in_fifo.sv",
      "build/eco/src/rtl/yice_cfg.sv",
      "build/eco/src/rtl/yice_smp_dist.sv",
      "build/eco/src/rtl/yice_station.sv",
      "build/eco/src/rtl/yice_port_ctrl.sv",
      "model/yice_pll.sv",
      "build/eco/src/rtl/yice_top.sv",
      "build/eco/src/tb/yice_ref.sv",
      "build/eco/src/tb/yice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "instance": "dut.u_chan0",
    "plusargs": [
      "+test=workload +clock=core",
      "+test=reset_core +clock=core",
      "+test=lock_loss +clock=core",
      "+test=init +clock=core",
      "+test=early_last +clock=core",
      "+test=drop +clock=core",
      "+test=gain +clock=core",
      "+test=correlated +clock=core",
      "+test=skip_full +clock=core",
      "+test=skip_fill +clock=core",
      "+test=skip_mid +clock=core",
      "+test=skip_reset +clock=core"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/yice_ref.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "build/eco/src/constraints/yice_chan.func.sdc",
      "build/eco/src/constraints/yice_chan.shift.sdc"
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
