{
  "top": "rxfe_top",
  "files": [
    "rtl/rxfe_sync.v",
    "rtl/rxfe_reset_sync.v",
    "rtl/rxfe_clock_gate.v",
    "rtl/rxfe_clock_mux.v",
    "rtl/lane_clk.v",
    "rtl/lane_eb.v",
    "rtl/lane_fir.v",
    "rtl/lane_whiten.v",
    "rtl/lane_stat.v",
    "rtl/lane_cfg.v",
    "rtl/rxfe_lane.v",
    "rtl/models/fakeregfile_32x46.v",
    "rtl/rxfe_ram_32x46.v",
    "rtl/top_acc.v",
    "rtl/top_coef_rom.v",
    "rtl/top_est.v",
    "rtl/top_cordic.v",
    "rtl/top_seq.v",
    "rtl/top_mgmt.v",
    "rtl/top_io.v",
    "rtl/rxfe_top.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_adc0",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_adc1",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_adc2",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_adc3",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_adc4",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_adc5",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_adc6",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_adc7",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc5_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc6_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc7_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxfe_tb",
    "files": [
      "tb/rxfe_tb_lane.v",
      "tb/rxfe_tb.v"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=estimate +verilator+rand+reset+2 +verilator+seed+11",
      "+test=datapath +seed=1",
      "+test=datapath +seed=2",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_adc +verilator+rand+reset+2 +verilator+seed+13",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+14",
      "+test=adc_ppm",
      "+test=skew",
      "+test=test_mode +verilator+rand+reset+2 +verilator+seed+15",
      "+test=control",
      "+test=lane_manual"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rxfe_model.py",
  "macros": [
    "fakeregfile_32x46",
    "rxfe_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rxfe_top_func.sdc"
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