include = ["signoff/aoa.limits.toml", "eco/rs/frozen_except.toml"]
design = "eco/rs/design.json"
patience = 3

[files]
synth = "build/rs/synth/aoa.v"
def = "build/backend/results/asap7/aoa/backend_rs/6_final.def"
gds = "build/backend/results/asap7/aoa/backend_rs/6_final.gds"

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

[[extra_bench]]
top = "aoa_gate_tb"
files = ["build/rs/src/tb/aoa_tb.sv", "build/rs/src/tb/aoa_gate_tb.sv"]
plusargs = ["+test=reset", "+test=merge", "+test=config"]

# The hand-off views of the reset ECO's layout, written by make rs-handoff and copied in by
# make rs-handoff-commit-views.
[[rebuilt]]
committed = "eco/rs/views/aoa.lef"
built = "build/handoff_rs/aoa.lef"

[[rebuilt]]
committed = "eco/rs/views/aoa_*.lib"
built = "build/handoff_rs/aoa_*.lib"

[frozen]
start = "build/backend/results/asap7/aoa/backend_grid/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO gives two eigensolver step flags a reset on the signed-off 1.3 layout, so the ports, pin shapes and order, the outline and every cell that it keeps must stay where they are"

# ECO TARGETS
# From the netlist difference: 9 new cells for the two flags' new input cones, and up to 20
# buffers that repair may add around them. The old cones are no larger than the new ones, and
# the stage moves no cell of the start. The stage reroutes the nets of the new and removed
# cells and of the cones' leaves, besides the neighbours that detailed routing moves.
[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

# A tenth of the 2.5% limit is left for the chip's grid above the M9 pins, as in 1.3.
[[goal]]
figure = "ir_drop_pct"
max = 2.25
