include = "signoff/tru.limits.toml"
design = "build/mend_power/src/design.json"

# The Vt recovery ECO on the 1.0625 GHz grade's mended closed database,
# the grade's hand-off from release 1.8, and the power check's workload,
# unless -D workload=... names another (the idle-stream runs)
[vars]
layout = "8_eco"
workload = "+test=workload +cases=build/mend_power/src/tests/cases"

[files]
synth = "build/mend_power/synth/tru.v"
def = "build/mend_power/pnr/$layout.def"
gds = "build/mend_power/pnr/$layout.gds"

# Drop-in: the outline and the signal and supply pins of the grade's
# layout handed over in release 1.7. The Vt swap's own rule (masters only,
# no cell moved, no wire changed) against the mended closed database is the
# own check check-vt-swap.
[frozen]
start = "build/power/pnr/8_eco.def"
keep = ["pins", "pin_order", "outline"]
reason = "the mended layout replaces the grade's hand-off in the modem top unchanged, so it keeps the die, core and pins; its cells and wires are its own"

# Standard-cell power on the workload at TT: the power revision's
# estimate, 17% below 12_live's 20.756 mW (run 17)
[[goal]]
figure = "cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 17.3

# TT leakage of the mended closed database (run 24, 0.9376 mW), which the
# Vt recovery ECO must not raise
[[goal]]
figure = "leakage_power_mw"
max = 0.9377

[power]
workload = "$workload"

[[mode]]
name = "func"
sdc = ["constraints/tru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tru_shift.sdc"]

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
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.470]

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

# Shift mode needs no entry, because sign-off does not search a mode that
# only shifts the chains, and an entry for it would match nothing.

# cfg_ready as the admission register alone, planted as one more patch in
# eco/mend/, must fail the bench
[[fault]]
patch = "tests/faults/mend_ready_register.patch"
build = "make mend-copies"
fails = "bench"
