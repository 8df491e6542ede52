include = "signoff/tru_fast.limits.toml"
design = "build/live/src/design.json"

# The same change on the 1.2 GHz grade's metal fix, proved against the same
# synthesized netlist of the change, and the power check's workload at 833 ps
[vars]
layout = "12_live"
workload = "test=workload +period_ns=0.833"

[files]
synth = "build/live/synth/tru.v"
def = "build/fast/pnr/$layout.def"
gds = "build/fast/pnr/$layout.gds"

# New cells go into free sites in place of fillers, and no start cell,
# spare included, moves or goes. The change rewires 28 registers' D pins
# and some scan links, so the logic, the clock tree's sinks and the layers
# up to M7 change, but not the start cells' places, the outline, the pins
# or the M8 and M9 grid.
[frozen]
start = "build/fast/pnr/11_metal.def"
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

# A detector that judges one window's error, as release 1.4 did, planted
# as one more patch in eco/live/, must fail the change's bench
[[fault]]
patch = "tests/faults/live_single_window.patch"
build = "make live-copy"
fails = "bench"
