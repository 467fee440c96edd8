include = "signoff/cdec_top.limits.toml"
design = "designs/cdec_top.json"
patience = 6

[files]
synth = "build/flow/cdec_top/synth/cdec_top.v"
odb = "build/flow/cdec_top/results/ihp-sg13g2/cdec_top/base/6_final.odb"
gds = "build/flow/cdec_top/results/ihp-sg13g2/cdec_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "cdec_part"
lef = "build/flow/cdec_part/results/ihp-sg13g2/cdec_part/base/cdec_part.lef"
gds = "build/flow/cdec_part/results/ihp-sg13g2/cdec_part/base/6_final.gds"
lib = { slow = "build/flow/cdec_part/results/ihp-sg13g2/cdec_part/base/cdec_part_slow.lib", typical = "build/flow/cdec_part/results/ihp-sg13g2/cdec_part/base/cdec_part_typ.lib", fast = "build/flow/cdec_part/results/ihp-sg13g2/cdec_part/base/cdec_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/cdec_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/cdec_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cdec_top.sdc"]

# Shift mode keeps the functional port budgets
[[timing.port]]
name = ["col_*"]
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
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
