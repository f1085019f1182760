{
  "top": "tsa",
  "files": ["rtl/tsa_pkg.sv",
            "rtl/tsa_fine_rom_pkg.sv",
            "rtl/tsa.sv",
            "rtl/tsa_clock_gate.sv",
            "rtl/tsa_config.sv",
            "rtl/tsa_fft.sv",
            "rtl/tsa_fft_bf2i.sv",
            "rtl/tsa_fft_bf2ii.sv",
            "rtl/tsa_fft_delay.sv",
            "rtl/tsa_fft_twiddle.sv",
            "rtl/tsa_fft_twiddle_rom.sv",
            "rtl/tsa_fine.sv",
            "rtl/tsa_fine_cordic.sv",
            "rtl/tsa_fine_demod.sv",
            "rtl/tsa_fine_nco.sv",
            "rtl/tsa_formatter.sv",
            "rtl/tsa_peak.sv",
            "rtl/tsa_peak_divider.sv",
            "rtl/tsa_peak_power.sv",
            "rtl/tsa_reset_sync.sv",
            "rtl/tsa_sample_fifo.sv",
            "rtl/tsa_sram_256x32.sv",
            "rtl/tsa_sync.sv",
            "rtl/tsa_window.sv",
            "rtl/tsa_window_rom.sv",
            "rtl/tsa_window_store.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 7.272, "target_ns": 7.272},
             {"port": "clk_ddc",  "period_ns": 12.5,  "target_ns": 12.5}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ddc_n", "active": "low", "sync": false}],
  "bench": {"top": "tsa_tb", "files": ["tb/tsa_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 4,
            "plusargs": ["+test=workload", "+test=tones", "+test=flat", "+test=sweep", "+test=config", "+test=stalls", "+test=backpressure", "+test=core_reset", "+test=ddc_reset", "+test=resets", "+test=pingpong"]},
  "spec": "doc/spec.rst",
  "model": "model/tsa_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/tsa_func.sdc"]},
  "goal": {"figure": "bench_spectrum_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
