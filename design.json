{
  "top": "acq_engine",
  "files": [
    "rtl/acq_trig_pkg.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sram_sp256x128.sv",
    "rtl/acq_sram_tp128x64.sv",
    "rtl/acq_sram_tp64x64.sv",
    "rtl/acq_sample_in.sv",
    "rtl/acq_code_gen.sv",
    "rtl/acq_corr_group.sv",
    "rtl/acq_fft_delay.sv",
    "rtl/acq_fft_stage.sv",
    "rtl/acq_fft_twiddle.sv",
    "rtl/acq_fft.sv",
    "rtl/acq_rotate.sv",
    "rtl/acq_peak.sv",
    "rtl/acq_seq.sv",
    "rtl/acq_regs.sv",
    "rtl/acq_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_engine_tb",
    "files": [
      "sim/macros/fakeram_256x128.v",
      "sim/macros/fakeregfile_128x64.v",
      "sim/macros/fakeregfile_64x64.v",
      "model/acq_model_pkg.sv",
      "tb/acq_stimulus_pkg.sv",
      "tb/acq_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=model +seed=1",
      "+test=workload +seed=1",
      "+test=long +seed=2",
      "+test=held_valid +seed=3",
      "+test=two_passes +seed=4",
      "+test=core_reset +seed=5",
      "+test=port_reset +seed=6",
      "+test=start_window +seed=9",
      "+test=registers +seed=8",
      "+test=test_mode +seed=10",
      "+test=gap_cost +seed=11",
      "+test=reset_crossings +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "layout/config.mk",
    "sdc": [
      "constraints/acq_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_pass_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
