include = "signoff/aoa.limits.toml"
design = "eco/design.json"
patience = 3

# The grid ECO changes power shapes only, so the netlist and the patched RTL are those of 1.2.
[files]
synth = "build/sr3/synth/aoa.v"
def = "build/backend/results/asap7/aoa/backend_grid/6_final.def"
gds = "build/backend/results/asap7/aoa/backend_grid/6_final.gds"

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

[[extra_bench]]
top = "aoa_gate_tb"
files = ["build/sr3/src/tb/aoa_tb.sv", "build/sr3/src/tb/aoa_gate_tb.sv"]
plusargs = ["+test=reset", "+test=merge", "+test=config"]

# The hand-off views of the grid ECO's layout, written by make grid-handoff and copied in by
# make grid-handoff-commit-views.
[[rebuilt]]
committed = "grid/views/aoa.lef"
built = "build/handoff_grid/aoa.lef"

[[rebuilt]]
committed = "grid/views/aoa_*.lib"
built = "build/handoff_grid/aoa_*.lib"

# A V6 cut counts as a shape on M6 and M7, and a V8 array as one on M8 and M9, so the layers
# held are those under the M6 straps that the new stacks land on.
[frozen]
start = "build/backend/results/asap7/aoa/backend_sr3/6_final.def"
keep = ["base_layers", "netlist", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4", "V5"]
reason = "the grid ECO adds supply straps, stacks and vias on M6 to M9 of the signed-off 1.2 layout, so every cell, connection, clock tree cell, port, pin shape and pin order, the outline and all wiring under M6 must stay as they are"

# ECO TARGETS
# A metal-only change adds, removes, moves and resizes no cell. The sign-off counts every net
# whose wires changed, supply nets included, and the change touches VSS alone.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1

# A tenth of the 2.5% limit is left for the chip's grid above the M9 pins.
[[goal]]
figure = "ir_drop_pct"
max = 2.25
