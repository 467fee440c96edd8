export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export DESIGN_NAME = cdec_top
export DESIGN_NICKNAME = cdec_top
include $(PROJECT_ROOT)/flow/lib/platform.mk

# The partition's views come from its placed database, one corner a session
PART_VIEWS ?= $(PROJECT_ROOT)/build/flow/cdec_part/results/ihp-sg13g2/cdec_part/base
TOP_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(call macro_lefs,$(TOP_MACROS)) $(PART_VIEWS)/cdec_part.lef
export ADDITIONAL_LIBS = $(call macro_libs,$(TOP_MACROS),typ_1p20V_25C) $(PART_VIEWS)/cdec_part_typ.lib
export ADDITIONAL_SLOW_LIBS = $(call macro_libs,$(TOP_MACROS),slow_1p08V_125C) $(PART_VIEWS)/cdec_part_slow.lib
export ADDITIONAL_GDS = $(call macro_gds,$(TOP_MACROS)) $(PART_VIEWS)/6_final.gds
export ADDITIONAL_FAST_LIBS = $(call macro_libs,$(TOP_MACROS),fast_1p32V_m55C) $(PART_VIEWS)/cdec_part_fast.lib

# Synthesis, by the project's own script, with the partition a black box
TOP_NETLIST ?= $(PROJECT_ROOT)/build/flow/cdec_top/synth/cdec_top.v
TOP_SDC ?= $(firstword $(wildcard $(PROJECT_ROOT)/flow/sdc/cdec_top.sdc) $(PROJECT_ROOT)/build/flow/sdc/cdec_top.sdc)
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export VERILOG_FILES = $(TOP_NETLIST)
export TOP_SDC
export SDC_FILE = $(TOP_SDC)

# Floorplan: four partitions of 1690 x 521.64 um, 29.84 um apart and 20 um above the south
# edge, under a 259.72 um band for the line buffers and the top's logic. The band was 206.8 um
# until global routing showed that the strip between the partitions and the line buffers,
# 84 um there, carries every horizontal wire past a line buffer. The router gives no track
# over a line buffer, and about 390 nets cross the middle of buffers 1 and 2. The strip is
# now 140.94 um.
export DIE_AREA = 0 0 6870.0 805.14
export CORE_AREA = 9.6 3.78 6860.16 801.36
export REMOVE_ABC_BUFFERS = 1
export SKIP_REPAIR_TIE_FANOUT = 1
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan/swap.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/cdec_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/cdec_top/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/cdec_top/capture.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/cdec_top/rows.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/cdec_top/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/cdec_top/supply.tcl

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/global_place.tcl
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/lib/test_ports.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/place_repair.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4

# Clock tree
# The kit's fanout limit of 8 binds the tree too, so leaves take 8 sinks at most. Each clock
# reaches the partitions through an H-tree of placed buffers (clock_tree.tcl), and the tree
# builder makes the band's trees below it.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cdec_top/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cdec_top/clock.tcl

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/cdec_top/route.tcl
export HOLD_SLACK_MARGIN = 0.05
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/lib/antennas.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Band buses
# Two pairs of TopMetal2 buses cross the logic strip, and a third pair the line buffers' band,
# whose decap rows carried 75% of Metal1's limit without them at 160 MHz and 65% at 140 MHz.
export TOP_BAND_BUSES = VSS 76 VDD 91 VDD 108 VSS 123 VSS 165 VDD 180

# The 160 MHz grade
# Each line buffer is clocked by its own gate and shares no net with flops, so the partition's
# macro clock lead does not apply here.
ifeq ($(GRADE),g160)

# Spare clusters at global placement on 340 x 130 um tiles with 5% of synthesized cells, and
# decap before detailed routing
export SPARE_PITCH = 340 130 0.05
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/lib/decap_fill.tcl

# The routing stage's own antenna round re-routed the whole top and stalled for over 30 minutes
# on one tile after a first pass that had ended clean. The ECO's antenna loop repairs the
# antennas instead, on the nets that it routes anyway.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
endif
