include = "signoff/aoa.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/backend/results/asap7/aoa/backend/1_2_yosys.v"
def = "build/backend/results/asap7/aoa/backend_eco/6_final.def"
gds = "build/backend/results/asap7/aoa/backend_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aoa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aoa_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"

# The main bench watches the ports only. This one wraps it and fails when a gated clock pulses
# while the macro is idle or more than four cycles after its unit's part of a job, or when a gate
# gives fewer edges than a delivered job needs.
[[extra_bench]]
top = "aoa_gate_tb"
files = ["tb/aoa_tb.sv", "tb/aoa_gate_tb.sv"]
plusargs = ["+test=reset", "+test=merge", "+test=config"]

# The hand-off views, written by make handoff and copied in by make handoff-commit-views.
[[rebuilt]]
committed = "views/aoa.lef"
built = "build/handoff/aoa.lef"

[[rebuilt]]
committed = "views/aoa_*.lib"
built = "build/handoff/aoa_*.lib"
