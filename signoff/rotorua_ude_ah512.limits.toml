# Rotorua-UDE large-cache derivative sign-off limits, from the specification
# Every limit of the low-power revision, with a 512-entry address-handle cache
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; the bar is twice that
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# static IR drop assumes 3 mW for each SRAM macro
[power]
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_64x64 = 3.0

# core clock, 850 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# register ring clock, 250 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.035]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# packet and header streams
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# work request, fill and doorbell
[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "db_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# DMA writes
[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

# completions
[[timing.port]]
name = "cq_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# register ring, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 1.6]

# throughput, one beat per cycle each way, from the workload run
[[goal]]
figure = "bench_rx_beats_per_kcycle"
min = 990

[[goal]]
figure = "bench_tx_beats_per_kcycle"
min = 990

# the released L outline, 250.614 x 224.1 um bounding box, fixed by the chip
[[goal]]
figure = "die_area_um2"
max = 56163

# power on the workload run at 850 MHz, typical corner, 3 mW for each macro included
[[goal]]
figure = "power_mw"
max = 78.0
