{
  "top": "aoa_l3",
  "files": [
    "build/l3/src/rtl/aoa_jacobi_sched_pkg.sv",
    "build/l3/src/rtl/aoa_pkg.sv",
    "build/l3/src/rtl/aoa_seq_program_pkg.sv",
    "build/l3/src/rtl/aoa.sv",
    "build/l3/src/rtl/aoa_angle_unit.sv",
    "build/l3/src/rtl/aoa_bfp.sv",
    "build/l3/src/rtl/aoa_clock_gate.sv",
    "build/l3/src/rtl/aoa_config_regs.sv",
    "build/l3/src/rtl/aoa_covar.sv",
    "build/l3/src/rtl/aoa_covar_lane.sv",
    "build/l3/src/rtl/aoa_egress.sv",
    "build/l3/src/rtl/aoa_header_queue.sv",
    "build/l3/src/rtl/aoa_ingress.sv",
    "build/l3/src/rtl/aoa_interp.sv",
    "build/l3/src/rtl/aoa_interp_lane.sv",
    "build/l3/src/rtl/aoa_jacobi.sv",
    "build/l3/src/rtl/aoa_output_stage.sv",
    "build/l3/src/rtl/aoa_reset_reg.sv",
    "build/l3/src/rtl/aoa_response_queue.sv",
    "build/l3/src/rtl/aoa_result_queue.sv",
    "build/l3/src/rtl/aoa_rf_128x64.sv",
    "build/l3/src/rtl/aoa_rf_64x64.sv",
    "build/l3/src/rtl/aoa_rot_dirs.sv",
    "build/l3/src/rtl/aoa_rot_lane.sv",
    "build/l3/src/rtl/aoa_seq.sv",
    "build/l3/src/rtl/aoa_seq_assign.sv",
    "build/l3/src/rtl/aoa_seq_fpu.sv",
    "build/l3/src/rtl/aoa_seq_gram.sv",
    "build/l3/src/rtl/aoa_skid_buffer.sv",
    "build/l3/src/rtl/aoa_sram_256x128.sv",
    "build/l3/src/rtl/aoa_sram_256x64.sv",
    "build/l3/src/rtl/aoa_transform.sv"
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
      "build/l3/src/tb/aoa_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/l3/cases"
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
      "+test=phases"
    ]
  },
  "spec": "doc/aoa_l3.rst",
  "model": "build/l3/src/model/aoa_model.py",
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
