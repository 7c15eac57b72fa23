{
  "top": "fbr_band",
  "files": [
    "rtl/fbr_pkg.sv",
    "rtl/common/fbr_clock_gate.sv",
    "rtl/common/fbr_ram_128x64.sv",
    "rtl/common/fbr_ram_64x28.sv",
    "rtl/band/fbr_band.sv",
    "rtl/band/fbr_band_butterfly.sv",
    "rtl/band/fbr_band_config.sv",
    "rtl/band/fbr_band_filter.sv",
    "rtl/band/fbr_band_gain.sv",
    "rtl/band/fbr_band_history.sv",
    "rtl/band/fbr_band_input.sv",
    "rtl/band/fbr_band_transform.sv"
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
    "sync": true
  },
  "bench": {
    "top": "fbr_tb",
    "files": [
      "rtl/common/fbr_regfile_64x64.sv",
      "rtl/common/fbr_reset_sync.sv",
      "rtl/synth/fbr_synth.sv",
      "rtl/synth/fbr_synth_branch.sv",
      "rtl/synth/fbr_synth_cmul.sv",
      "rtl/synth/fbr_synth_coef.sv",
      "rtl/synth/fbr_synth_comb.sv",
      "rtl/synth/fbr_synth_hist.sv",
      "rtl/synth/fbr_synth_ifft16.sv",
      "rtl/synth/fbr_synth_seq.sv",
      "rtl/synth/fbr_synth_twiddle.sv",
      "rtl/top/fbr_top.sv",
      "rtl/top/fbr_top_ack_queue.sv",
      "rtl/top/fbr_top_cfg_buffer.sv",
      "rtl/top/fbr_top_align.sv",
      "rtl/top/fbr_top_decoder.sv",
      "rtl/top/fbr_top_drain.sv",
      "rtl/top/fbr_top_gating.sv",
      "rtl/top/fbr_top_pack.sv",
      "rtl/top/fbr_top_reset.sv",
      "rtl/top/fbr_top_sub_stage.sv",
      "rtl/top/fbr_top_timer.sv",
      "tb/fbr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_band0",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=enable",
      "+test=fullscale",
      "+test=idle",
      "+test=impulse",
      "+test=phase,ifft_round",
      "+test=profile",
      "+test=reset,ack_reset",
      "+test=synth_write,gate_write",
      "+test=align",
      "+test=phase_flip,ack_phase,ack_queue"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fbr_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fbr_band/config.mk",
    "sdc": [
      "flow/constraints/fbr_band.func.sdc"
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
