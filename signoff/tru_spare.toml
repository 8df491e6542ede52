include = "signoff/tru.limits.toml"
design = "build/lock/src/design.json"

# Spare cells of release 1.4 on the 1.0625 GHz grade's handed-over
# database, the lock-detect ECO. The function is release 1.2's, so the
# design and netlist are those of the lock-detect configuration.
[vars]
layout = "10_spare"
workload = "test=workload"

[files]
synth = "build/lock/synth/tru.v"
def = "build/pnr/$layout.def"
gds = "build/pnr/$layout.gds"

# 640 spare cells go into free sites in place of fillers, with their tie
# nets routed on M2 to M7. No start cell moves, the tree and the chains
# keep their cells and sinks, and the M8 and M9 grid stays.
[frozen]
start = "build/pnr/9_lock.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V8"]
except = ["spare_*"]
reason = "a placement ECO in free sites: new spare cells and their tie nets on M1 to M7 only, every start cell, the tree, the pins, outline and upper grid as released; the spare flip-flops and clock gates count as added to the tree, although their clock pins are tied low and no clock reaches them"

# The planned spares, 40 groups of 16 (640 cells). Sign-off's cells_added
# counts only new cells with a pin on a net, fillers aside, so it leaves
# out each group's TIEHIx1, whose output no net takes, and gives 600. The
# ceiling on nets rerouted is twice the estimate (40 tie nets and up to 10
# moved nets a group).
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
sdc = ["constraints/tru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tru_shift.sdc"]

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
reason = "the flow swaps in the scan flops after the floorplan and stitches eight chains after global placement, the ECO stitches its new flip-flops into them, and the RTL ties scan_out low"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["smp*"]
modes = ["shift"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["dec*"]
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["spec*"]
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["cfg*", "sts*"]
modes = ["shift"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous, and u_reset_sync clears on it and releases rst on clk through two flip-flops"
