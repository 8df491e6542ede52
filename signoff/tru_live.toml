include = "signoff/tru.limits.toml"
design = "build/live/src/design.json"

# The averaged lock detector of release 1.5, a functional ECO on the 1.0625
# GHz grade's metal fix. The design is the change's copy that make builds
# from eco/, eco/metal/ and eco/live/, and files.synth its synthesized
# netlist, against which the final netlist is proved.
[vars]
layout = "12_live"
workload = "test=workload"

[files]
synth = "build/live/synth/tru.v"
def = "build/pnr/$layout.def"
gds = "build/pnr/$layout.gds"

# New cells go into free sites in place of fillers, and no start cell,
# spare included, moves or goes. The change rewires 28 registers' D pins
# and some scan links, so the logic, the clock tree's sinks and the layers
# up to M7 change, but not the start cells' places, the outline, the pins
# or the M8 and M9 grid.
[frozen]
start = "build/pnr/11_metal.def"
keep = ["placement", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V8"]
reason = "a functional ECO in free sites: new cells and rerouted nets on M1 to M7 only, every start cell, the pins, outline and upper grid as handed over"

# Own goals of the late change: no start cell moves or goes, and ceilings
# at twice the plan's estimate (1,150 cells added, 1,400 nets rerouted)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 2300

[[goal]]
figure = "nets_rerouted"
max = 2800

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

# A detector that judges one window's error, as release 1.4 did, planted
# as one more patch in eco/live/, must fail the change's bench
[[fault]]
patch = "tests/faults/live_single_window.patch"
build = "make live-copy"
fails = "bench"
