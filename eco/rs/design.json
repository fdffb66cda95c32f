{
  "top": "aoa",
  "files": [
    "build/rs/src/rtl/aoa_jacobi_sched_pkg.sv",
    "build/rs/src/rtl/aoa_pkg.sv",
    "build/rs/src/rtl/aoa_seq_program_pkg.sv",
    "build/rs/src/rtl/aoa.sv",
    "build/rs/src/rtl/aoa_angle_unit.sv",
    "build/rs/src/rtl/aoa_bfp.sv",
    "build/rs/src/rtl/aoa_clock_gate.sv",
    "build/rs/src/rtl/aoa_config_regs.sv",
    "build/rs/src/rtl/aoa_covar.sv",
    "build/rs/src/rtl/aoa_covar_lane.sv",
    "build/rs/src/rtl/aoa_egress.sv",
    "build/rs/src/rtl/aoa_header_queue.sv",
    "build/rs/src/rtl/aoa_ingress.sv",
    "build/rs/src/rtl/aoa_interp.sv",
    "build/rs/src/rtl/aoa_interp_lane.sv",
    "build/rs/src/rtl/aoa_jacobi.sv",
    "build/rs/src/rtl/aoa_output_stage.sv",
    "build/rs/src/rtl/aoa_reset_reg.sv",
    "build/rs/src/rtl/aoa_response_queue.sv",
    "build/rs/src/rtl/aoa_result_queue.sv",
    "build/rs/src/rtl/aoa_rf_128x64.sv",
    "build/rs/src/rtl/aoa_rf_64x64.sv",
    "build/rs/src/rtl/aoa_rot_dirs.sv",
    "build/rs/src/rtl/aoa_rot_lane.sv",
    "build/rs/src/rtl/aoa_seq.sv",
    "build/rs/src/rtl/aoa_seq_assign.sv",
    "build/rs/src/rtl/aoa_seq_fpu.sv",
    "build/rs/src/rtl/aoa_seq_gram.sv",
    "build/rs/src/rtl/aoa_skid_buffer.sv",
    "build/rs/src/rtl/aoa_sram_256x128.sv",
    "build/rs/src/rtl/aoa_sram_256x64.sv",
    "build/rs/src/rtl/aoa_transform.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.17647,
      "target_ns": 1.17647
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "aoa_tb",
    "files": [
      "build/rs/src/tb/aoa_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rs/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=passthrough +seed=1",
      "+test=passthrough +seed=2",
      "+test=config",
      "+test=merge",
      "+test=reset",
      "+test=backpressure",
      "+test=malformed",
      "+test=levels",
      "+test=headroom",
      "+test=paths",
      "+test=reset_round"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/rs/src/model/aoa_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/aoa_func.sdc"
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
