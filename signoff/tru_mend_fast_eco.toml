include = "signoff/tru_fast.limits.toml"
design = "build/mend_fast/src/design.json"

# The 1.2 GHz grade's Vt recovery ECO on its mended closed database, the
# grade's hand-off from release 1.8, and the power
# check's workload: the patched bench's, with its clock at 833 ps, unless
# -D workload=... names another
[vars]
layout = "8_eco"
workload = "+test=workload +cases=build/mend_fast/src/tests/cases +period_ns=0.833"

[files]
synth = "build/mend_fast/synth/tru.v"
def = "build/mend_fast/pnr/$layout.def"
gds = "build/mend_fast/pnr/$layout.gds"

# The ECO swaps cells to a higher threshold in place, on the same
# footprint, and changes no wire, so everything but the cells' masters and
# the fillers' implant is held to the grade's closed database
[frozen]
start = "build/mend_fast/pnr/7_final.def"
keep = ["logic", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "a Vt swap keeps each cell's footprint and pins, so no cell moves and no wire changes"

# TT leakage of the grade's mended closed database (run 24, 0.8799 mW),
# which the ECO must not raise
[[goal]]
figure = "leakage_power_mw"
max = 0.8800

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

# The ingest without its second waiting block, planted as one more patch in
# eco/mend/, must fail the bench
[[fault]]
patch = "tests/faults/mend_one_waiting_block.patch"
build = "make mend-copies"
fails = "bench"
