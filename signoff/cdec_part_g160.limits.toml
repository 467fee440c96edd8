# Munnar-CDEC partition, 160 MHz grade: the specification's limits with the core clock at 6.25 ns.
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 15,000 cells
cells = 30000

# 2% per rail at 1.25 times peak power is 1.6% at peak, half of it here
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# The outline that 52% utilization gives at RTL freeze: 242,542 um2 of standard cells
# (the partition's first sign-off) over 52% is 466,427 um2 of core outside the four
# macros (378,894 um2), or 1,690 by 521.64 um with the core inset by 9.6 um at the
# sides and 7.56 um south and north. A partition larger than this is under-utilized.
[[goal]]
figure = "die_area_um2"
max = 881572
