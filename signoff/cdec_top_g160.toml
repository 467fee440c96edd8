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

# The kit's extra rules are left out at the top, as at a release. With decap in the rows each of its six
# decks took over an hour flat on release 1.2's top; the partition still runs them.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The grade's partition is signed off into a folder of its own (make g160-signoff-part)
[[macro]]
name = "cdec_part"
report = "build/g160/signoff/cdec_part/report.json"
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

# Faults of the project's own checks, on the grade's layouts
[[fault]]
name = "tm2_close_strap"
build = "$PYTHON_EXE tests/faults/tm2_close_strap.py build/g160/flow/cdec_top/results/ihp-sg13g2/cdec_top/base/6_final.gds $FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map"
command = "make check-tm2 GRADE=g160 PHYS_OUT=build/g160/checks_phys PART_RESULTS=build/g160/flow/cdec_part/results/ihp-sg13g2/cdec_part/base TOP_RESULTS=build/g160/flow/cdec_top/results/ihp-sg13g2/cdec_top/base PART_SIGNOFF=build/g160/signoff/cdec_part TOP_SIGNOFF=build/g160/signoff/cdec_top"
says = "closest 4.000 um for 60.0 um"
needs = ["build/g160/flow/cdec_top/results/ihp-sg13g2/cdec_top/base/6_final.gds"]

[[fault]]
name = "trunk_narrow"
build = "openroad -python -no_splash -exit checks/physical/odb_damage.py build/g160/flow/cdec_top/results/ihp-sg13g2/cdec_top/base/6_final.odb build/g160/flow/cdec_top/results/ihp-sg13g2/cdec_top/base/6_final.odb trunk clk --narrow clk"
command = "make check-trunk GRADE=g160 PHYS_OUT=build/g160/checks_phys PART_RESULTS=build/g160/flow/cdec_part/results/ihp-sg13g2/cdec_part/base TOP_RESULTS=build/g160/flow/cdec_top/results/ihp-sg13g2/cdec_top/base PART_SIGNOFF=build/g160/signoff/cdec_part TOP_SIGNOFF=build/g160/signoff/cdec_top"
says = "FAIL trunk clk top wires: net clk, 1 of 1 segments under 2 times the default width"
needs = ["build/g160/flow/cdec_top/results/ihp-sg13g2/cdec_top/base/6_final.odb", "build/g160/flow/cdec_part/results/ihp-sg13g2/cdec_part/base/6_final.odb"]

[[fault]]
name = "channel_wide"
build = "openroad -python -no_splash -exit checks/physical/odb_damage.py build/g160/flow/cdec_top/results/ihp-sg13g2/cdec_top/base/6_final.odb build/g160/flow/cdec_top/results/ihp-sg13g2/cdec_top/base/6_final.odb move u_part3 5.0"
command = "make check-channels GRADE=g160 PHYS_OUT=build/g160/checks_phys PART_RESULTS=build/g160/flow/cdec_part/results/ihp-sg13g2/cdec_part/base TOP_RESULTS=build/g160/flow/cdec_top/results/ihp-sg13g2/cdec_top/base PART_SIGNOFF=build/g160/signoff/cdec_part TOP_SIGNOFF=build/g160/signoff/cdec_top"
says = "FAIL channel u_part2-u_part3:"
needs = ["build/g160/flow/cdec_top/results/ihp-sg13g2/cdec_top/base/6_final.odb"]

# Signoff's copies hold no sign-off results (layout/final.v, parasitics), so the flat check reads
# the flow's final netlists as at CHECK_STAGE=place, without wires and with ideal clocks.
[[fault]]
name = "flat_slow_read"
build = "echo 'set_assigned_delay -cell -from [get_pins u_part2/u_acc_mem0.u_macro/A_CLK] -to [get_pins {u_part2/u_acc_mem0.u_macro/A_DOUT[0]}] 8.0' >> flow/sdc/cdec_top.sdc"
command = "make check-flat-timing GRADE=g160 PHYS_OUT=build/g160/checks_phys PART_RESULTS=build/g160/flow/cdec_part/results/ihp-sg13g2/cdec_part/base TOP_RESULTS=build/g160/flow/cdec_top/results/ihp-sg13g2/cdec_top/base PART_SIGNOFF=build/g160/signoff/cdec_part TOP_SIGNOFF=build/g160/signoff/cdec_top CHECK_STAGE=place PART_FINAL_NETLIST=build/g160/flow/cdec_part/results/ihp-sg13g2/cdec_part/base/6_final.v TOP_FINAL_NETLIST=build/g160/flow/cdec_top/results/ihp-sg13g2/cdec_top/base/6_final.v"
says = "1 failing endpoints, u_part2/u_acc_mem0.u_macro/A_DOUT[0] to u_part2/"
needs = ["build/g160/flow/cdec_part/results/ihp-sg13g2/cdec_part/base/6_final.v", "build/g160/flow/cdec_top/results/ihp-sg13g2/cdec_top/base/6_final.v"]

[[fault]]
name = "clock_balance_slow_tap"
build = "echo 'set_assigned_delay -cell -from [get_pins clock_trunk_clk_left_east_2/A] -to [get_pins clock_trunk_clk_left_east_2/X] 0.3' >> flow/sdc/cdec_top.sdc"
command = "make check-clock-balance GRADE=g160 PHYS_OUT=build/g160/checks_phys PART_RESULTS=build/g160/flow/cdec_part/results/ihp-sg13g2/cdec_part/base TOP_RESULTS=build/g160/flow/cdec_top/results/ihp-sg13g2/cdec_top/base PART_SIGNOFF=build/g160/signoff/cdec_part TOP_SIGNOFF=build/g160/signoff/cdec_top"
says = "FAIL clock-balance clk:"
needs = ["build/g160/flow/cdec_top/results/ihp-sg13g2/cdec_top/base/6_final.odb", "build/g160/flow/cdec_top/results/ihp-sg13g2/cdec_top/base/6_final.spef", "build/g160/flow/cdec_part/results/ihp-sg13g2/cdec_part/base/cdec_part_slow.lib"]
