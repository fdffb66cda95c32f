include = ["signoff/aoa.limits.toml", "eco/frozen_except.toml"]
design = "eco/design.json"
patience = 3

[files]
synth = "build/sr3/synth/aoa.v"
def = "build/backend/results/asap7/aoa/backend_sr3/6_final.def"
gds = "build/backend/results/asap7/aoa/backend_sr3/6_final.gds"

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

# The gated clock bench on the patched copy, whose job parts end with the 1.2 program.
[[extra_bench]]
top = "aoa_gate_tb"
files = ["build/sr3/src/tb/aoa_tb.sv", "build/sr3/src/tb/aoa_gate_tb.sv"]
plusargs = ["+test=reset", "+test=merge", "+test=config"]

# The ECO's hand-off views, written by make sr3-handoff and copied in by make
# sr3-handoff-commit-views.
[[rebuilt]]
committed = "eco/views/aoa.lef"
built = "build/handoff_sr3/aoa.lef"

[[rebuilt]]
committed = "eco/views/aoa_*.lib"
built = "build/handoff_sr3/aoa_*.lib"

[frozen]
start = "build/backend/results/asap7/aoa/backend_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO rewires the sequencer on the signed-off 1.1 layout, so the ports, pin shapes and order, the outline and every cell that it keeps must stay where they are"

# ECO TARGETS
# From the netlist difference: 6,189 new cells for 416 registers whose input cones are replaced
# (39 of the ROM, 61 new flops, and the program counter, the answer registers and the beat
# select, which follow the new program and the assignment), with
# 5% on top for the buffers that repair adds. The old cones are about as large as the new ones,
# and the stage moves no cell of the start. The stage reroutes about 7,000 nets, those of the new
# cells and of the old cones' leaves, and the sign-off counts every net whose wires changed, the
# nets deleted with the removed cells too (5,276 in run full7), besides about a hundred
# neighbours that detailed routing moves: 12,392 in run sr3a, so the bound is 13,000.
[[goal]]
figure = "cells_added"
max = 6500

[[goal]]
figure = "cells_removed"
max = 6200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 13000
