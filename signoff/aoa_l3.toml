include = ["signoff/aoa_l3.limits.toml"]
design = "l3/design.json"
patience = 3

[files]
synth = "build/l3/synth/aoa_l3.v"
def = "build/l3/backend/results/asap7/aoa_l3/backend/6_final.def"
gds = "build/l3/backend/results/asap7/aoa_l3/backend/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aoa_func.sdc"]

# scan_en is free in shift, so that its paths to the scan multiplexers and the clock gates' test
# enables are timed against the port budget like every other input.
[[mode]]
name = "shift"
sdc = ["constraints/aoa_scan.sdc"]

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

# The gated clock bench on the derivative's copy, with the part table and edges a job of three
# lanes.
[[extra_bench]]
top = "aoa_gate_tb"
files = ["build/l3/src/tb/aoa_tb.sv", "build/l3/src/tb/aoa_gate_tb.sv"]
plusargs = ["+test=reset", "+test=merge", "+test=config"]

# The main bench's run with a reset inside an eigensolver round, for coverage and mutants. The
# design file already holds the twelve runs that the sign-off allows a bench, so the bench check
# does not run it, and make l3-reset-round does.
[[extra_bench]]
top = "aoa_tb"
files = ["build/l3/src/tb/aoa_tb.sv"]
plusargs = ["+test=reset_round"]

# The derivative's hand-off views, written by make l3-handoff and copied in by
# make l3-handoff-commit-views.
[[rebuilt]]
committed = "l3/views/aoa_l3.lef"
built = "build/handoff_l3/aoa_l3.lef"

[[rebuilt]]
committed = "l3/views/aoa_l3_*.lib"
built = "build/handoff_l3/aoa_l3_*.lib"

# DERIVATIVE TARGETS
# A tenth of the static drop limit is left for the chip's own grid.
[[goal]]
figure = "ir_drop_pct"
max = 2.25
