{
  "top": "recife_sme",
  "files": [
    "rtl/recife_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/metal_revision.sv",
    "rtl/clock_control.sv",
    "rtl/clock_gate.sv",
    "rtl/config_core.sv",
    "rtl/corner_turn.sv",
    "rtl/fft64.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_carry_save.sv",
    "rtl/fft_stage_control.sv",
    "rtl/fft_stage_flop.sv",
    "rtl/fft_stage_sram.sv",
    "rtl/fft_twiddle.sv",
    "rtl/moment.sv",
    "rtl/moment_divider.sv",
    "rtl/moment_encode.sv",
    "rtl/moment_sqrt.sv",
    "rtl/moment_square.sv",
    "rtl/moment_stream.sv",
    "rtl/periodogram.sv",
    "rtl/psd_carry_save.sv",
    "rtl/psd_power.sv",
    "rtl/recife_sme.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_in.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sync_cell.sv",
    "rtl/twiddle_rom.sv",
    "rtl/whitener.sv",
    "rtl/whitener_adder.sv",
    "rtl/whitener_compressor.sv",
    "rtl/whitener_multiplier.sv",
    "rtl/window.sv",
    "rtl/window_multiplier.sv",
    "rtl/window_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 7.407
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "recife_sme_tb",
    "files": [
      "tb/recife_tb_pkg.sv",
      "tb/recife_sme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=reconfig",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_min +seed=1",
      "+test=framing",
      "+test=idle",
      "+test=apb_errors",
      "+test=windows",
      "+test=notch"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/recife_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/recife_sme_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
