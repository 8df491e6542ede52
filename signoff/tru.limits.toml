# Tringa-TRU timing recovery unit, closed flat on ASAP7
kind = "block"
kit = "asap7"

# planned 49,000 synthesized cells, held to twice that
cells = 98000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR analysis
[power]
macro_mw = { fakeram7_64x21 = 0.6, fakeram7_128x64 = 1.8 }

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# samples
[[timing.port]]
name = ["smp*"]
modes = ["func"]
input_ns = [0.0, 0.425]

# decisions
[[timing.port]]
name = ["dec*"]
modes = ["func"]
input_ns = [0.0, 0.470]

# spectra
[[timing.port]]
name = ["spec*"]
modes = ["func"]
output_ns = [0.0, 0.470]

# configuration and status streams
[[timing.port]]
name = ["cfg*", "sts*"]
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

# sustained workload, 64 bin pairs per 128 cycles
[[goal]]
figure = "bench_pairs_per_kcycle"
min = 500

# four 64x21 and two 128x64 macros
[[goal]]
figure = "macro_area_um2"
min = 969

# outline fixed at RTL freeze: die 155.358 x 112.320 um (core 151.038 x
# 108.000 um, 1.4:1 at 54% starting utilization)
[[goal]]
figure = "die_area_um2"
min = 17445
max = 17455

# decision-to-ramp loop, from the last decision of a window to the new
# slope at the ramp generator
[[goal]]
figure = "bench_max_loop_latency_cycles"
max = 110
