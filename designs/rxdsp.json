{
  "top": "rxdsp",
  "files": [
    "rtl/rxdsp_pkg.sv",
    "rtl/common/rxdsp_buffer_reset.sv",
    "rtl/common/rxdsp_clock_gate.sv",
    "rtl/common/rxdsp_clock_mux.sv",
    "rtl/common/rxdsp_ram_256x32.sv",
    "rtl/common/rxdsp_ram_64x64.sv",
    "rtl/common/rxdsp_reset_sync.sv",
    "rtl/common/rxdsp_sync.sv",
    "rtl/lane/rxdsp_lane.sv",
    "rtl/lane/rxdsp_lane_coef.sv",
    "rtl/lane/rxdsp_lane_coef_fifo.sv",
    "rtl/lane/rxdsp_lane_coef_group.sv",
    "rtl/lane/rxdsp_lane_core.sv",
    "rtl/lane/rxdsp_lane_csa.sv",
    "rtl/lane/rxdsp_lane_dfe.sv",
    "rtl/lane/rxdsp_lane_ffe.sv",
    "rtl/lane/rxdsp_lane_front.sv",
    "rtl/lane/rxdsp_lane_phase.sv",
    "rtl/lane/rxdsp_lane_stream.sv",
    "rtl/lane/rxdsp_lane_stream_buffer.sv",
    "rtl/top/rxdsp.sv",
    "rtl/top/rxdsp_align.sv",
    "rtl/top/rxdsp_align_deskew.sv",
    "rtl/top/rxdsp_align_lane.sv",
    "rtl/top/rxdsp_align_period.sv",
    "rtl/top/rxdsp_cfg.sv",
    "rtl/top/rxdsp_cfg_regs.sv",
    "rtl/top/rxdsp_hist.sv",
    "rtl/top/rxdsp_hist_bank.sv",
    "rtl/top/rxdsp_lane_ready.sv",
    "rtl/top/rxdsp_lms.sv",
    "rtl/top/rxdsp_lms_record.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane0_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane1_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane2_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane3_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxdsp_tb",
    "files": [
      "tb/rxdsp_tb_pkg.sv",
      "views/afe/rxdsp_afe_model.sv",
      "tb/rxdsp_lane_source.sv",
      "tb/rxdsp_dec_checker.sv",
      "tb/rxdsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top/datapath_coef.hex",
      "tests/cases/top/datapath_samples.hex",
      "tests/cases/top/datapath_pe.hex",
      "tests/cases/top/threshold_coef.hex",
      "tests/cases/top/threshold_samples.hex",
      "tests/cases/top/threshold_pe.hex",
      "tests/cases/top/model_script.hex",
      "tests/cases/top/model_lms.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=lane_reset,lane_held",
      "+test=core_reset",
      "+test=reset_sweep",
      "+test=wander",
      "+test=adapt",
      "+test=histogram,reset_records",
      "+test=save_restore,save_held",
      "+test=marker",
      "+test=datapath",
      "+test=model"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "rxdsp_lane",
    "tpram_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rxdsp.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
