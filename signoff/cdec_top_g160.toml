include = "signoff/cdec_top_g160.limits.toml"
design = "designs/cdec_top_g160.json"
patience = 6

# The 160 MHz grade on the grade's partition. The estimate times release 1.2's final databases
# with these constraints (-D results=... -D part_views=..., both release 1.2's spares folders).
[vars]
part_views = "build/g160/flow/cdec_part/results/ihp-sg13g2/cdec_part/base"
results = "build/g160/flow/cdec_top/results/ihp-sg13g2/cdec_top/base"

[files]
synth = "build/g160/flow/cdec_top/synth/cdec_top.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The kit's extra rules are left out at the top, as at a release. With the decap of release 1.2 in the
# rows, each of its six decks took over an hour flat on the whole top; the partition still runs them.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "cdec_part"
lef = "$part_views/cdec_part.lef"
gds = "$part_views/6_final.gds"
lib = { slow = "$part_views/cdec_part_slow.lib", typical = "$part_views/cdec_part_typ.lib", fast = "$part_views/cdec_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/cdec_top.sdc"]
vars = { CLK_PERIOD = "6.25" }

[[mode]]
name = "mbist"
sdc = ["flow/sdc/cdec_top.sdc"]
vars = { CLK_PERIOD = "6.25" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/cdec_top.sdc"]
vars = { CLK_PERIOD = "6.25" }

[[mode]]
name = "capture"
sdc = ["flow/sdc/cdec_top.sdc"]
vars = { CLK_PERIOD = "6.25" }

# Scan capture, one clock pulsed per tester cycle at the shift rate
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Both scan modes keep the functional port budgets
[[timing.port]]
name = ["col_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Test ports, 15% of the period on each side
[[timing.port]]
name = ["scan_in*", "scan_out*", "mbist_done", "mbist_fail"]
input_pct = [0, 15]
output_pct = [0, 15]
driver = "sg13g2_buf_4"
load_ff = 10

# The tester drives the resets in capture as it drives the other test inputs
[[timing.port]]
name = ["rst_n", "ring_rst_n"]
modes = ["capture"]
input_pct = [0, 15]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n", "mbist_en", "test_mode", "scan_en"]
driver = "sg13g2_buf_4"

# The partitions take both raw resets and release them through their own synchronizers,
# which their own level's crossings check judges.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_part*.rst_n", "u_part*.ring_rst_n"]
modes = ["func", "mbist"]
reason = "raw resets into the partitions, each released there through its own synchronizer in each clock"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous resets, each released through its own synchronizer in each clock"

# Ring node handshake, ring_clk to clk and back
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_handshake.req_toggle", "u_ring_node.u_handshake.ack_toggle"]
reason = "request and acknowledge toggles, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_handshake.held_request"]
to = ["u_ring_node.u_handshake.core_request"]
reason = "request word held from the toggle until its acknowledge, taken on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_handshake.held_response"]
reason = "response word held from core_done until the next request, read after the synchronized acknowledge"

# Scan inputs of the partitions' chains that begin on ring_clk flops
[[crossing]]
scheme = "other"
from = ["scan_in*"]
to = ["u_part*.scan_in*"]
modes = ["func", "mbist"]
reason = "scan data, shifted only in shift mode, where the clocks are in phase; scan_en holds the partitions' scan muxes off in func and mbist"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
to = ["u_part*.scan_in*"]
modes = ["capture"]
reason = "scan data, not taken in capture, where scan_en holds the partitions' scan muxes off; the path is bounded by one tester period"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a chain passes from the ring_clk flops to the clk flops"
