{
  "top": "acq_engine",
  "files": [
    "build/acq_engine_128_1600/src/rtl/acq_trig_pkg.sv",
    "build/acq_engine_128_1600/src/rtl/acq_sync.sv",
    "build/acq_engine_128_1600/src/rtl/acq_reset_sync.sv",
    "build/acq_engine_128_1600/src/rtl/acq_clock_gate.sv",
    "build/acq_engine_128_1600/src/rtl/acq_sram_sp256x128.sv",
    "build/acq_engine_128_1600/src/rtl/acq_sram_tp128x64.sv",
    "build/acq_engine_128_1600/src/rtl/acq_sram_tp64x64.sv",
    "build/acq_engine_128_1600/src/rtl/acq_sample_in.sv",
    "build/acq_engine_128_1600/src/rtl/acq_code_gen.sv",
    "build/acq_engine_128_1600/src/rtl/acq_corr_group.sv",
    "build/acq_engine_128_1600/src/rtl/acq_fft_delay.sv",
    "build/acq_engine_128_1600/src/rtl/acq_fft_stage.sv",
    "build/acq_engine_128_1600/src/rtl/acq_fft_twiddle.sv",
    "build/acq_engine_128_1600/src/rtl/acq_fft.sv",
    "build/acq_engine_128_1600/src/rtl/acq_rotate.sv",
    "build/acq_engine_128_1600/src/rtl/acq_peak.sv",
    "build/acq_engine_128_1600/src/rtl/acq_seq.sv",
    "build/acq_engine_128_1600/src/rtl/acq_regs.sv",
    "build/acq_engine_128_1600/src/rtl/acq_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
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
      "build/acq_engine_128_1600/src/sim/macros/fakeram_256x128.v",
      "build/acq_engine_128_1600/src/sim/macros/fakeregfile_128x64.v",
      "build/acq_engine_128_1600/src/sim/macros/fakeregfile_64x64.v",
      "build/acq_engine_128_1600/src/model/acq_model_pkg.sv",
      "build/acq_engine_128_1600/src/tb/acq_stimulus_pkg.sv",
      "build/acq_engine_128_1600/src/tb/acq_engine_tb.sv"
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
      "+test=irq_revision +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/acq_engine_128_1600/src/model/acq_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "layout/config_1600.mk",
    "sdc": [
      "constraints/acq_engine_1600.func.sdc"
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
