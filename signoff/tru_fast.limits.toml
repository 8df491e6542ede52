# Tringa-TRU, 1.2 GHz speed grade: the same block, function and outline as
# the 1.0625 GHz grade, closed flat on ASAP7 at 833 ps
kind = "block"
kit = "asap7"

# planned 49,000 synthesized cells, held to twice that
cells = 98000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR analysis, 0.6 and 1.8 mW at 1.0625 GHz scaled to
# 1.2 GHz and rounded up
[power]
macro_mw = { fakeram7_64x21 = 0.68, fakeram7_128x64 = 2.04 }

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets keep each interface's share of the 941 ps period (45.2%,
# 49.9% and 54.7%), rounded up to the next ps

# samples
[[timing.port]]
name = ["smp*"]
modes = ["func"]
input_ns = [0.0, 0.377]

# decisions
[[timing.port]]
name = ["dec*"]
modes = ["func"]
input_ns = [0.0, 0.417]

# spectra
[[timing.port]]
name = ["spec*"]
modes = ["func"]
output_ns = [0.0, 0.417]

# configuration and status streams
[[timing.port]]
name = ["cfg*", "sts*"]
modes = ["func"]
input_ns = [0.0, 0.456]
output_ns = [0.0, 0.456]

# sustained workload, 64 bin pairs per 128 cycles
[[goal]]
figure = "bench_pairs_per_kcycle"
min = 500

# four 64x21 and two 128x64 macros
[[goal]]
figure = "macro_area_um2"
min = 969

# the 1.0625 GHz grade's outline, so that either grade drops into the
# modem top: die 155.358 x 112.320 um
[[goal]]
figure = "die_area_um2"
min = 17445
max = 17455

# decision-to-ramp loop, from the last decision of a window to the new
# slope at the ramp generator
[[goal]]
figure = "bench_max_loop_latency_cycles"
max = 110
