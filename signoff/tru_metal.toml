include = "signoff/tru.limits.toml"
design = "build/metal/src/design.json"

# LOCKCFG's reset value of release 1.4, as a metal-only fix on the 1.0625
# GHz grade's spare base. The design is the change's copy that make builds
# from eco/ and eco/metal/, and files.synth its synthesized netlist, against
# which the final netlist is proved.
[vars]
layout = "11_metal"
workload = "test=workload"

[files]
synth = "build/metal/synth/tru.v"
def = "build/pnr/$layout.def"
gds = "build/pnr/$layout.gds"

# Spares are rewired and the touched nets routed again on M2 to M7. Every
# cell, its place and the fill stay, and so do the pins, the outline and
# the M8 and M9 grid.
[frozen]
start = "build/pnr/10_spare.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "M9", "V8"]
reason = "a metal-only fix: spares take the patch's gates by rewiring, so only wires and vias of M1 to M7 change"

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

# Twice the plan's estimate of the nets that the fix reroutes
[[goal]]
figure = "nets_rerouted"
max = 60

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

# The old reset value, planted as one more patch in eco/metal/, must fail
# the change's bench
[[fault]]
patch = "tests/faults/lockcfg_reset_old.patch"
build = "make metal-copy"
fails = "bench"
