export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export DESIGN_NAME = cdec_part
export DESIGN_NICKNAME = cdec_part
include $(PROJECT_ROOT)/flow/lib/platform.mk

PART_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(call macro_lefs,$(PART_MACROS))
export ADDITIONAL_GDS = $(call macro_gds,$(PART_MACROS))
export ADDITIONAL_LIBS = $(call macro_libs,$(PART_MACROS),typ_1p20V_25C)
export ADDITIONAL_SLOW_LIBS = $(call macro_libs,$(PART_MACROS),slow_1p08V_125C)
export ADDITIONAL_FAST_LIBS = $(call macro_libs,$(PART_MACROS),fast_1p32V_m55C)

# Synthesis, by the project's own script
PART_NETLIST ?= $(PROJECT_ROOT)/build/flow/cdec_part/synth/cdec_part.v
PART_SDC ?= $(firstword $(wildcard $(PROJECT_ROOT)/flow/sdc/cdec_part.sdc) $(PROJECT_ROOT)/build/flow/sdc/cdec_part.sdc)
export SYNTH_NETLIST_FILES = $(PART_NETLIST)
export VERILOG_FILES = $(PART_NETLIST)
export PART_SDC
export SDC_FILE = $(PART_SDC)

# Floorplan
# The die is the outline that 52% of the area left by the macros gives for the cell area at
# RTL freeze (242,542 um2 over 52% and the macros' 378,894 um2). The core keeps one row off
# the south edge, where only the column pins stand, and two off the north edge with the
# other pins, so it is 135 rows high.
export DIE_AREA = 0 0 1690.0 521.64
export CORE_AREA = 9.6 3.78 1680.48 514.08
export MACRO_KEEPOUT = 4.0
export REMOVE_ABC_BUFFERS = 1
export SKIP_REPAIR_TIE_FANOUT = 1
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan/swap.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/cdec_part/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/cdec_part/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/cdec_part/capture.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/cdec_part/rows.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/cdec_part/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/cdec_part/supply_pins.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/global_place.tcl
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/lib/test_ports.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/place_repair.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4

# Clock tree
# The kit's fanout limit of 8 binds the tree too, so leaves take 8 sinks at most.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/lib/macro_clocks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cdec_part/clock.tcl

# Routing
# The incremental repair after global routing keeps the buffers of placement, and its
# hold repair keeps 0.05 ns in hand for the extracted parasitics.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/cdec_part/route.tcl
export HOLD_SLACK_MARGIN = 0.05
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/lib/antennas.tcl

# Detailed routing and fill
# Decap cells break the kit's M1.b against routed Metal1, so the rows get plain filler.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# The 160 MHz grade
# The macros' clock pins are fed one tree stage above their capture flops' leaves, so each
# read has one buffer delay more of the 6.25 ns period.
ifeq ($(GRADE),g160)
export MACRO_CLOCK_LEAD = 1

# Spare clusters join at global placement, one on every 170 x 130 um tile whose synthesized
# cells cover 13% of it and one at the column interface's registers. Decap fills the free
# rows before detailed routing (DECAP_CELLS, set by the Makefile for the grade).
export SPARE_PITCH = 170 130 0.13
export SPARE_CLUSTER_AT = u_col_if.*
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/lib/decap_fill.tcl
endif
