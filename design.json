{
  "top": "dab_demod",
  "files": [
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/prs_phase_rom.sv",
    "rtl/prs_difference_rom.sv",
    "rtl/deinterleave_rom.sv",
    "rtl/occ.sv",
    "rtl/in_stage.sv",
    "rtl/prs_corr.sv",
    "rtl/cdc_fifo.sv",
    "rtl/fft_bridge.sv",
    "rtl/axi_regs.sv",
    "rtl/equalizer.sv",
    "rtl/cpe_loop.sv",
    "rtl/demapper.sv",
    "rtl/smooth_fir.sv",
    "rtl/delay_line.sv",
    "rtl/chan_est.sv",
    "rtl/doppler_est.sv",
    "rtl/dsp_core.sv",
    "rtl/out_stage.sv",
    "rtl/dab_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 8.33333,
      "target_ns": 8.33333
    },
    {
      "port": "clk_fft",
      "period_ns": 10.17253,
      "target_ns": 10.17253
    },
    {
      "port": "clk_cfg",
      "period_ns": 16.66667,
      "target_ns": 16.66667
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fft_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dab_demod_tb",
    "files": [
      "tb/dab_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=frame",
      "+test=workload",
      "+test=reset_fft",
      "+test=reset_dsp",
      "+test=reset_cfg",
      "+test=reset_all +verilator+rand+reset+2",
      "+test=sink_stall",
      "+test=regs",
      "+test=isolated",
      "+test=weak",
      "+test=cut_symbol",
      "+test=config"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dab_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ETSI EN 300 401",
      "FIR Filter Implementation using Modified Distributed Arithmetic Architecture"
    ]
  }
}
