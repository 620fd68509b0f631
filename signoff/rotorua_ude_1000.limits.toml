# Rotorua-UDE 1 GHz speed grade sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; the bar is twice that
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# static IR drop assumes 3 mW for each SRAM macro at 850 MHz, scaled to 1 GHz
[power]
macro_mw.fakeram7_256x32 = 3.53
macro_mw.fakeram_256x128 = 3.53
macro_mw.fakeram7_64x256 = 3.53
macro_mw.fakeregfile_64x64 = 3.53

# core clock, 1 GHz speed grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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

# core port budgets keep the 850 MHz grade's share of the clk period
# (470, 590, 640 and 530 ps of 1,176 ps), rounded up to 0.1%

# packet and header streams, 40.0%
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# work request, fill and doorbell, 50.2%
[[timing.port]]
name = "wr_*"
modes = ["func"]
input_pct = [0.0, 50.2]
output_pct = [0.0, 50.2]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_pct = [0.0, 50.2]
output_pct = [0.0, 50.2]

[[timing.port]]
name = "db_*"
modes = ["func"]
input_pct = [0.0, 50.2]
output_pct = [0.0, 50.2]

# DMA writes, 54.5%
[[timing.port]]
name = "dma_*"
modes = ["func"]
input_pct = [0.0, 54.5]
output_pct = [0.0, 54.5]

# completions, 45.1%
[[timing.port]]
name = "cq_*"
modes = ["func"]
input_pct = [0.0, 45.1]
output_pct = [0.0, 45.1]

# register ring, on ring_clk, unchanged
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

# the same fixed outline as the 850 MHz grade, 250.614 x 224.1 um bounding box
[[goal]]
figure = "die_area_um2"
max = 56163
