include = "signoff/cdec_part_g160.limits.toml"
design = "designs/cdec_part_g160.json"
patience = 4

# The 160 MHz grade, rebuilt from its own RTL in build/g160. The estimate times release 1.2's
# final database with these constraints (-D results=build/flow/cdec_part/results/ihp-sg13g2/cdec_part/spares).
[vars]
results = "build/g160/flow/cdec_part/results/ihp-sg13g2/cdec_part/base"

[files]
synth = "build/g160/flow/cdec_part/synth/cdec_part.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/cdec_part.sdc"]
vars = { CLK_PERIOD = "6.25" }

[[mode]]
name = "mbist"
sdc = ["flow/sdc/cdec_part.sdc"]
vars = { CLK_PERIOD = "6.25" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/cdec_part.sdc"]
vars = { CLK_PERIOD = "6.25" }

[[mode]]
name = "capture"
sdc = ["flow/sdc/cdec_part.sdc"]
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

# South pins: the top's 2.9 ns, its south buffer and 20 um of wire, and 0.15 ns between the trees
[[timing.port]]
name = ["col_*"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# North pins facing one register in the top's logic strip
[[timing.port]]
name = ["seq_*", "mbist_*", "res_*"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
driver = "sg13g2_buf_4"
load_ff = 20

# Two neighbouring ring nodes share one ring_clk cycle
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
input_ns = [0.0, 27.0]
output_ns = [0.0, 27.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan pins, the top's 15% of the period and the wire to the farthest partition
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.4375]
output_ns = [0.0, 4.4375]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift", "capture"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 20

# The tester drives the resets in capture as it drives the scan inputs
[[timing.port]]
name = ["rst_n", "ring_rst_n"]
modes = ["capture"]
input_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n", "test_mode", "scan_en"]
driver = "sg13g2_buf_4"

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
