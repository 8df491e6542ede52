include = "signoff/tru.limits.toml"
design = "build/lock/src/design.json"

# The lock-detect change of release 1.2, a functional ECO on the
# Vt-recovered database. The design is the patched copy that make builds
# from eco/, and files.synth its synthesized netlist, against which the
# final netlist is proved. The power check's workload is the patched bench's.
[vars]
layout = "9_lock"
workload = "test=workload"

[files]
synth = "build/lock/synth/tru.v"
def = "build/pnr/$layout.def"
gds = "build/pnr/$layout.gds"

# New cells go into free sites in place of fillers, and no start cell moves
# or goes. The change adds logic and rewires 20 answer registers and eight
# scan links, so the logic, the clock tree's sinks and the layers up to M7
# change, but the placement of the start cells, the outline, the pins and
# the M8 and M9 grid do not.
[frozen]
start = "build/pnr/8_eco.def"
keep = ["placement", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V8"]
reason = "a functional ECO in free sites: new cells and rerouted nets on M1 to M7 only, every start cell, the pins, outline and upper grid as released"

# Own goals of the late change: no start cell moves, and ceilings at twice
# the estimate in the run record of the ECO (633 cells added, none removed,
# 794 nets rerouted)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1266

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1588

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

# A lock detector that a SLOPE write does not clear, planted as one more
# patch in eco/, must fail the patched bench
[[fault]]
patch = "tests/faults/lock_slope_clear_lost.patch"
build = "make lock-copy"
fails = "bench"
