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
reason = "asynchronous resets, each released through its own synchronizer in its clock and taken by the other clock as a level through a two-flop synchronizer in each ring node"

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

# Faults of the project's own checks, on the grade's layout, netlists and RTL
# The scan check takes the partition alone (a top database of ""), since the top builds beside this run.
[[fault]]
name = "scan_enable_lost"
build = "FAULT=enable ODB=build/g160/flow/cdec_part/results/ihp-sg13g2/cdec_part/base/6_final.odb OUT=build/g160/flow/cdec_part/results/ihp-sg13g2/cdec_part/base/6_final.odb openroad -no_init -exit checks/scan/fault.tcl"
command = "make check-scan SCAN_PART_ODB=build/g160/flow/cdec_part/results/ihp-sg13g2/cdec_part/base/6_final.odb SCAN_TOP_ODB='\"\"' CHECKS_OUT=build/g160/checks"
says = "chain  2: FAIL, pattern never arrives intact"
needs = ["build/g160/flow/cdec_part/results/ihp-sg13g2/cdec_part/base/6_final.odb"]

[[fault]]
name = "scan_flop_bypassed"
build = "FAULT=skip ODB=build/g160/flow/cdec_part/results/ihp-sg13g2/cdec_part/base/6_final.odb OUT=build/g160/flow/cdec_part/results/ihp-sg13g2/cdec_part/base/6_final.odb openroad -no_init -exit checks/scan/fault.tcl"
command = "make check-scan SCAN_PART_ODB=build/g160/flow/cdec_part/results/ihp-sg13g2/cdec_part/base/6_final.odb SCAN_TOP_ODB='\"\"' CHECKS_OUT=build/g160/checks"
says = "cdec_part chains do not trace"
needs = ["build/g160/flow/cdec_part/results/ihp-sg13g2/cdec_part/base/6_final.odb"]

[[fault]]
name = "scan_spare_off_chain"
build = "FAULT=spare ODB=build/g160/flow/cdec_part/results/ihp-sg13g2/cdec_part/base/6_final.odb OUT=build/g160/flow/cdec_part/results/ihp-sg13g2/cdec_part/base/6_final.odb openroad -no_init -exit checks/scan/fault.tcl"
command = "make check-scan SCAN_PART_ODB=build/g160/flow/cdec_part/results/ihp-sg13g2/cdec_part/base/6_final.odb SCAN_TOP_ODB='\"\"' CHECKS_OUT=build/g160/checks"
says = "scan flops on no chain, first spare_00_flop0"
needs = ["build/g160/flow/cdec_part/results/ihp-sg13g2/cdec_part/base/6_final.odb"]

[[fault]]
name = "xprop_unreset_tuser"
patch = "tests/faults/unreset_tuser_g160.patch"
command = "make check-xprop GRADE=g160 CHECK_RTL_TARGET=g160-rtl CHECK_RTL=build/g160/rtl CHECKS_OUT=build/g160/checks"
says = "m_axis_tuser is 000000000000000X"

[[fault]]
name = "latency_late_result"
build = "python3 tests/faults/late_result.py build/g160/flow/cdec_part/synth/cdec_part.v"
command = "make check-latency GRADE=g160 CHECK_RTL_TARGET=g160-rtl CHECK_RTL=build/g160/rtl CHECKS_OUT=build/g160/checks LATENCY_NETLIST=build/g160/flow/cdec_part/synth/cdec_part.v"
says = "latency 11 cycles, expected 10"
needs = ["build/g160/flow/cdec_part/synth/cdec_part.v"]

[[fault]]
name = "bist_open_dout"
build = "python3 tests/faults/open_dout.py build/g160/flow/cdec_part/synth/cdec_part.v"
command = "make check-bist-netlist CHECKS_OUT=build/g160/checks BIST_TOP_NETLIST=build/g160/flow/cdec_top/synth/cdec_top.v BIST_PART_NETLIST=build/g160/flow/cdec_part/synth/cdec_part.v"
says = "macros failing 88880"
needs = ["build/g160/flow/cdec_part/synth/cdec_part.v", "build/g160/flow/cdec_top/synth/cdec_top.v"]

# Both netlists are synthesized again from the patched copy of the RTL
[[fault]]
name = "random_start_gate_shut"
patch = "tests/faults/clock_gate_shut_in_reset.patch"
build = "make g160-rtl && make GRADE=g160 part-synth top-synth"
command = "make check-random-start RANDOM_START_JOBS=4 GRADE=g160 CHECK_RTL_TARGET=g160-rtl CHECK_RTL=build/g160/rtl CHECKS_OUT=build/g160/checks RANDOM_START_TOP_NETLIST=build/g160/flow/cdec_top/synth/cdec_top.v RANDOM_START_PART_NETLIST=build/g160/flow/cdec_part/synth/cdec_part.v"
says = "runs fail: rtl:"
needs = ["build/g160/flow/cdec_part/synth/cdec_part.v", "build/g160/flow/cdec_top/synth/cdec_top.v"]

# Sign-off's surviving mutant of the clock gate of coefficient memory 0, which only the clock gate check sees
[[fault]]
name = "clock_gate_reset_inverted"
patch = "tests/faults/clock_gate_reset_inverted.patch"
command = "make check-clock-gates GRADE=g160 CHECK_RTL_TARGET=g160-rtl CHECK_RTL=build/g160/rtl CHECKS_OUT=build/g160/checks"
says = "no gclk pulse in a cycle that asked for one"

# Test cases that model/gen_cases.py writes, generated again by make signoff
[[rebuilt]]
committed = "tests/cases/*/*"
built = "build/rebuilt/tests/cases/*/*"
