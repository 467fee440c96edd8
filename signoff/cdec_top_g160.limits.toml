# Munnar-CDEC top level, 160 MHz grade: the specification's limits with the core clock at 6.25 ns.
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 10,000 cells of the top's own logic
cells = 20000

# 2% per rail at 1.25 times peak power is 1.6% at peak, half of it here
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# peak load: a last sweep and its line-buffer writes
[power]
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]
optional = true

# south edge, adjacent column latches
[[timing.port]]
name = "col_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

# north edge, serializer across the die
[[timing.port]]
name = "m_axis_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

# west edge, the ring, launched and captured by ring_clk at its pin
[[timing.port]]
name = "ring_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "ring_out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 22.0]
load_ff = 10
against = "pin"

# 260 modulator periods of 256 cycles a row, 2,404 rows/s at 160 MHz
[[goal]]
figure = "bench_row_cycles"
max = 66560
