{
  "top": "fbr_top",
  "files": [
    "build/eco1/source/rtl/fbr_pkg.sv",
    "build/eco1/source/rtl/common/fbr_clock_gate.sv",
    "build/eco1/source/rtl/common/fbr_ram_128x64.sv",
    "build/eco1/source/rtl/common/fbr_ram_64x28.sv",
    "build/eco1/source/rtl/common/fbr_regfile_64x64.sv",
    "build/eco1/source/rtl/common/fbr_reset_sync.sv",
    "build/eco1/source/rtl/band/fbr_band.sv",
    "build/eco1/source/rtl/band/fbr_band_butterfly.sv",
    "build/eco1/source/rtl/band/fbr_band_config.sv",
    "build/eco1/source/rtl/band/fbr_band_filter.sv",
    "build/eco1/source/rtl/band/fbr_band_gain.sv",
    "build/eco1/source/rtl/band/fbr_band_history.sv",
    "build/eco1/source/rtl/band/fbr_band_input.sv",
    "build/eco1/source/rtl/band/fbr_band_transform.sv",
    "build/eco1/source/rtl/synth/fbr_synth.sv",
    "build/eco1/source/rtl/synth/fbr_synth_branch.sv",
    "build/eco1/source/rtl/synth/fbr_synth_cmul.sv",
    "build/eco1/source/rtl/synth/fbr_synth_coef.sv",
    "build/eco1/source/rtl/synth/fbr_synth_comb.sv",
    "build/eco1/source/rtl/synth/fbr_synth_hist.sv",
    "build/eco1/source/rtl/synth/fbr_synth_ifft16.sv",
    "build/eco1/source/rtl/synth/fbr_synth_seq.sv",
    "build/eco1/source/rtl/synth/fbr_synth_twiddle.sv",
    "build/eco1/source/rtl/top/fbr_top.sv",
    "build/eco1/source/rtl/top/fbr_top_ack_queue.sv",
    "build/eco1/source/rtl/top/fbr_top_cfg_buffer.sv",
    "build/eco1/source/rtl/top/fbr_top_align.sv",
    "build/eco1/source/rtl/top/fbr_top_decoder.sv",
    "build/eco1/source/rtl/top/fbr_top_drain.sv",
    "build/eco1/source/rtl/top/fbr_top_gating.sv",
    "build/eco1/source/rtl/top/fbr_top_pack.sv",
    "build/eco1/source/rtl/top/fbr_top_reset.sv",
    "build/eco1/source/rtl/top/fbr_top_sub_stage.sv",
    "build/eco1/source/rtl/top/fbr_top_timer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fbr_tb",
    "files": [
      "build/eco1/source/tb/fbr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco1/source/tests/cases",
      "+test=config +cases=build/eco1/source/tests/cases",
      "+test=enable +cases=build/eco1/source/tests/cases",
      "+test=fullscale +cases=build/eco1/source/tests/cases",
      "+test=idle +cases=build/eco1/source/tests/cases",
      "+test=impulse +cases=build/eco1/source/tests/cases",
      "+test=phase,ifft_round +cases=build/eco1/source/tests/cases",
      "+test=profile +cases=build/eco1/source/tests/cases",
      "+test=reset,ack_reset +cases=build/eco1/source/tests/cases",
      "+test=synth_write +cases=build/eco1/source/tests/cases",
      "+test=align +cases=build/eco1/source/tests/cases",
      "+test=phase_flip,ack_phase,ack_queue +cases=build/eco1/source/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/source/model/fbr_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "fbr_band",
    "fbr_synth"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fbr_top/config.mk",
    "sdc": [
      "flow/constraints/fbr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
