{
  "top": "taimen_hdc",
  "files": [
    "rtl/hdc_sync_bit.sv",
    "rtl/hdc_reset_sync.sv",
    "rtl/hdc_clock_gate.sv",
    "rtl/hdc_clock_mux.sv",
    "rtl/hdc_sram_2p_512x32.sv",
    "rtl/hdc_sram_1p_512x64.sv",
    "rtl/hdc_sram_1p_256x48.sv",
    "rtl/hdc_clk_rst.sv",
    "rtl/hdc_eval_lane.sv",
    "rtl/hdc_evaluator.sv",
    "rtl/hdc_capture_wr.sv",
    "rtl/hdc_capture_rd.sv",
    "rtl/hdc_cordic.sv",
    "rtl/hdc_goertzel_engine.sv",
    "rtl/hdc_goertzel_bank.sv",
    "rtl/hdc_normal_eq.sv",
    "rtl/hdc_solver.sv",
    "rtl/hdc_cal_ctrl.sv",
    "rtl/hdc_coef_store.sv",
    "rtl/hdc_regs.sv",
    "rtl/taimen_hdc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smp_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "cal_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "smp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cal_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "taimen_hdc_tb",
    "files": [
      "tb/taimen_hdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 16,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=evaluator +seed=1",
      "+test=calibration +seed=1",
      "+test=clock_stop +seed=1",
      "+test=resets +seed=1",
      "+test=commit_resets +seed=1",
      "+test=axi +seed=1",
      "+test=cases +seed=1",
      "+test=scan +seed=1",
      "+test=bin175 +seed=1",
      "+test=large_start +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/calibration.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/taimen_hdc_func.sdc"
    ]
  },
  "goal": {
    "figure": "latency_margin_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
