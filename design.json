{
  "top": "aoa",
  "files": [
    "rtl/aoa_jacobi_sched_pkg.sv",
    "rtl/aoa_pkg.sv",
    "rtl/aoa_seq_program_pkg.sv",
    "rtl/aoa.sv",
    "rtl/aoa_angle_unit.sv",
    "rtl/aoa_bfp.sv",
    "rtl/aoa_clock_gate.sv",
    "rtl/aoa_config_regs.sv",
    "rtl/aoa_covar.sv",
    "rtl/aoa_covar_lane.sv",
    "rtl/aoa_egress.sv",
    "rtl/aoa_header_queue.sv",
    "rtl/aoa_ingress.sv",
    "rtl/aoa_interp.sv",
    "rtl/aoa_interp_lane.sv",
    "rtl/aoa_jacobi.sv",
    "rtl/aoa_output_stage.sv",
    "rtl/aoa_reset_reg.sv",
    "rtl/aoa_response_queue.sv",
    "rtl/aoa_result_queue.sv",
    "rtl/aoa_rf_128x64.sv",
    "rtl/aoa_rf_64x64.sv",
    "rtl/aoa_rot_dirs.sv",
    "rtl/aoa_rot_lane.sv",
    "rtl/aoa_seq.sv",
    "rtl/aoa_seq_fpu.sv",
    "rtl/aoa_seq_gram.sv",
    "rtl/aoa_skid_buffer.sv",
    "rtl/aoa_sram_256x128.sv",
    "rtl/aoa_sram_256x64.sv",
    "rtl/aoa_transform.sv"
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
      "tb/aoa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=headroom"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/aoa_model.py",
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
