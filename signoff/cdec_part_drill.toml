include = "signoff/cdec_part.limits.toml"
design = "designs/cdec_part.json"
patience = 4

# The metal-only ECO drill (make part-drill, outside make signoff). Equivalence is with release 1.1's
# netlist from make eco-synth, whose change the drill carries in metal alone.
[files]
synth = "build/eco/cdec_part/synth/cdec_part.v"
odb = "build/drill/results/ihp-sg13g2/cdec_part/drill/6_final.odb"
gds = "build/drill/results/ihp-sg13g2/cdec_part/drill/6_final.gds"

[frozen]
start = "build/drill/start/6_1_fill.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO, in which the late-error fix (design review row 27) and any hold repair take spare cells of the start, so every cell, fill and decap keeps its master, place and orientation and only the wiring changes"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/cdec_part.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/cdec_part.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cdec_part.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/cdec_part.sdc"]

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
input_ns = [0.0, 4.571]
output_ns = [0.0, 4.571]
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

# Faults of the project's own checks that read this database. The scan check takes the partition
# alone (a top database of "").
[[fault]]
name = "scan_enable_lost"
build = "FAULT=enable ODB=build/drill/results/ihp-sg13g2/cdec_part/drill/6_final.odb OUT=build/drill/results/ihp-sg13g2/cdec_part/drill/6_final.odb openroad -no_init -exit checks/scan/fault.tcl"
command = "make check-scan SCAN_PART_ODB=build/drill/results/ihp-sg13g2/cdec_part/drill/6_final.odb SCAN_TOP_ODB='\"\"'"
says = "chain  2: FAIL, pattern never arrives intact"
needs = ["build/drill/results/ihp-sg13g2/cdec_part/drill/6_final.odb"]

[[fault]]
name = "scan_flop_bypassed"
build = "FAULT=skip ODB=build/drill/results/ihp-sg13g2/cdec_part/drill/6_final.odb OUT=build/drill/results/ihp-sg13g2/cdec_part/drill/6_final.odb openroad -no_init -exit checks/scan/fault.tcl"
command = "make check-scan SCAN_PART_ODB=build/drill/results/ihp-sg13g2/cdec_part/drill/6_final.odb SCAN_TOP_ODB='\"\"'"
says = "cdec_part chains do not trace"
needs = ["build/drill/results/ihp-sg13g2/cdec_part/drill/6_final.odb"]

# Test cases that model/gen_cases.py writes, generated again by make signoff
[[rebuilt]]
committed = "tests/cases/*/*"
built = "build/rebuilt/tests/cases/*/*"
