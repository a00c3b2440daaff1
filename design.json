{
  "top": "rideau_tnr",
  "files": [
    "rtl/tnr_pkg.sv",
    "rtl/rideau_tnr.sv",
    "rtl/tnr_aligner.sv",
    "rtl/tnr_blender.sv",
    "rtl/tnr_block_match.sv",
    "rtl/tnr_clock_gate.sv",
    "rtl/tnr_line_control.sv",
    "rtl/tnr_motion_search.sv",
    "rtl/tnr_noise_model.sv",
    "rtl/tnr_output_mux.sv",
    "rtl/tnr_packet_decoder.sv",
    "rtl/tnr_search_compare.sv",
    "rtl/tnr_search_vectors.sv",
    "rtl/tnr_search_window.sv",
    "rtl/tnr_skid_buffer.sv",
    "rtl/tnr_sram_256x64.sv",
    "rtl/tnr_tile_stats.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_rideau_tnr",
    "files": [
      "tb/tnr_model_pkg.sv",
      "tb/tnr_stimulus_pkg.sv",
      "tb/flow_control_monitor.sv",
      "tb/tb_rideau_tnr.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=preview",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stall +seed=3",
      "+test=packets",
      "+test=edges",
      "+test=tall",
      "+test=reset +seed=4",
      "+test=reset +seed=5",
      "+test=control +seed=6"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/tnr_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
