include = "signoff/tru_fast.limits.toml"
design = "build/lock/src/design.json"

# Spare cells of release 1.4 on the 1.2 GHz grade's handed-over database,
# its Vt recovery ECO, and the power check's workload at 833 ps
[vars]
layout = "10_spare"
workload = "test=workload +period_ns=0.833"

[files]
synth = "build/fast/synth/tru.v"
def = "build/fast/pnr/$layout.def"
gds = "build/fast/pnr/$layout.gds"

# The same spares as the 1.0625 GHz grade's, in the grade's own free sites
[frozen]
start = "build/fast/pnr/8_eco.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V8"]
except = ["spare_*"]
reason = "a placement ECO in free sites: new spare cells and their tie nets on M1 to M7 only, every start cell, the tree, the pins, outline and upper grid as handed over; the spare flip-flops and clock gates count as added to the tree, although their clock pins are tied low and no clock reaches them"

# 600 of the 640 spares, as for the 1.0625 GHz grade, because the 40
# TIEHIx1 have no pin on a net and cells_added leaves them out
[[goal]]
figure = "cells_added"
min = 600
max = 600

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 880

[power]
workload = "$workload"

[[mode]]
name = "func"
sdc = ["constraints/tru_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tru_fast_shift.sdc"]

# The kit's 64x21 with our corrected model, and the 128x64, which ships a stub
[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in the scan flops after the floorplan and stitches eight chains after global placement, and the RTL ties scan_out low"

# Neighbours on the chip, as the SDC sets them
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports in func mode
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.417]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.417]

# Shift mode, with the scan ports at a fifth of the 10 ns period and the
# other ports as in func
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# The scan enable's own timing, free in shift mode and at most 2 ns late
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["smp*"]
modes = ["shift"]
input_ns = [0.0, 0.377]

[[timing.port]]
name = ["dec*"]
modes = ["shift"]
input_ns = [0.0, 0.417]

[[timing.port]]
name = ["spec*"]
modes = ["shift"]
output_ns = [0.0, 0.417]

[[timing.port]]
name = ["cfg*", "sts*"]
modes = ["shift"]
input_ns = [0.0, 0.456]
output_ns = [0.0, 0.456]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous, and u_reset_sync clears on it and releases rst on clk through two flip-flops"

# Shift mode needs no entry, because sign-off does not search a mode that
# only shifts the chains, and an entry for it would match nothing.
