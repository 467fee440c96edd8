# The project's own checks: scan shift, X after reset, partition latency, BIST on netlists, random start states,
# the asynchronous clears of the synthesized netlists and the reset order of the final layouts

FLOW_RESULTS = $(ROOT)/build/flow/$(1)/results/ihp-sg13g2/$(1)/base
CHECKS_OUT := $(ROOT)/build/checks

# Inputs, to be pointed at the final databases and netlists once they exist. The RTL and the
# synthesized netlists are release 1.1's, the released RTL with the ECO's patch. CHECK_RTL_TARGET makes
# CHECK_RTL (g160-rtl with CHECK_RTL=build/g160/rtl for the 160 MHz grade).
SCAN_PART_ODB ?= $(call FLOW_RESULTS,cdec_part)/3_place.odb
SCAN_TOP_ODB ?= $(call FLOW_RESULTS,cdec_top)/3_place.odb
CHECK_RTL ?= $(ROOT)/build/eco/rtl
CHECK_RTL_TARGET ?= eco-rtl
XPROP_RTL ?= $(CHECK_RTL)
LATENCY_NETLIST ?= $(ROOT)/build/eco/cdec_part/synth/cdec_part.v
BIST_TOP_NETLIST ?= $(ROOT)/build/eco/cdec_top/synth/cdec_top.v
BIST_PART_NETLIST ?= $(ROOT)/build/eco/cdec_part/synth/cdec_part.v
RANDOM_START_SEEDS ?= 1-200
RANDOM_START_NETLIST_SEEDS ?= 1-40
RANDOM_START_TESTS ?= bist_busy workload
RANDOM_START_TOP_NETLIST ?= $(ROOT)/build/eco/cdec_top/synth/cdec_top.v
RANDOM_START_PART_NETLIST ?= $(ROOT)/build/eco/cdec_part/synth/cdec_part.v
RANDOM_START_JOBS ?= 8

# The reset check reads the netlists that make eco-synth writes, or with GRADE=g160 the grade's own
ifeq ($(GRADE),g160)
RESET_PART_NETLIST ?= $(PART_NETLIST)
RESET_TOP_NETLIST ?= $(TOP_NETLIST)
else
RESET_PART_NETLIST ?= $(ROOT)/build/eco/cdec_part/synth/cdec_part.v
RESET_TOP_NETLIST ?= $(ROOT)/build/eco/cdec_top/synth/cdec_top.v
endif

.PHONY: check-all check-faults check-scan check-scan-fault check-xprop check-xprop-fault \
	check-latency check-latency-fault check-bist-netlist check-bist-netlist-fault check-random-start \
	check-random-start-fault check-clock-gates check-reset check-reset-fault check-reset-order check-reset-order-fault

check-all: check-scan check-xprop check-latency check-bist-netlist check-random-start check-clock-gates check-reset

check-faults: check-scan-fault check-xprop-fault check-latency-fault check-bist-netlist-fault check-random-start-fault \
	check-reset-fault

check-scan:
	$(ROOT)/checks/scan/run.sh $(SCAN_PART_ODB) $(SCAN_TOP_ODB) $(CHECKS_OUT)/scan

check-scan-fault:
	$(ROOT)/checks/scan/fault.sh $(SCAN_PART_ODB) $(CHECKS_OUT)/scan_fault

check-xprop: $(CHECK_RTL_TARGET)
	$(ROOT)/checks/xprop/run.sh $(XPROP_RTL) $(CHECKS_OUT)/xprop

check-xprop-fault:
	$(ROOT)/checks/xprop/fault.sh $(CHECKS_OUT)/xprop_fault

# Four gain lanes and two on the RTL, then the netlist (LATENCY_NETLIST= leaves it out)
check-latency: $(CHECK_RTL_TARGET)
	RTL_DIR=$(CHECK_RTL) $(ROOT)/checks/latency/run.sh "" $(CHECKS_OUT)/latency_rtl
	RTL_DIR=$(CHECK_RTL) $(ROOT)/checks/latency/run.sh "" $(CHECKS_OUT)/latency_two_lanes +define+CDEC_GAIN_LANES=2
	$(if $(LATENCY_NETLIST),RTL_DIR=$(CHECK_RTL) $(ROOT)/checks/latency/run.sh $(LATENCY_NETLIST) $(CHECKS_OUT)/latency_netlist)

check-latency-fault:
	$(ROOT)/checks/latency/fault.sh $(CHECKS_OUT)/latency_fault

check-bist-netlist:
	$(ROOT)/checks/bist/run.sh $(BIST_TOP_NETLIST) $(BIST_PART_NETLIST) $(CHECKS_OUT)/bist

check-bist-netlist-fault:
	$(ROOT)/checks/bist/fault.sh $(BIST_TOP_NETLIST) $(BIST_PART_NETLIST) $(CHECKS_OUT)/bist_fault

# The bench from random starts on the RTL and the synthesized netlists (start 2 and all ones always run)
check-random-start: $(CHECK_RTL_TARGET)
	$(ROOT)/checks/random_start/run.sh --rtl $(CHECK_RTL) --seeds $(RANDOM_START_SEEDS) --netlist-seeds $(RANDOM_START_NETLIST_SEEDS) \
	  --tests "$(RANDOM_START_TESTS)" --jobs $(RANDOM_START_JOBS) \
	  --netlists $(RANDOM_START_TOP_NETLIST) $(RANDOM_START_PART_NETLIST) $(CHECKS_OUT)/random_start

# Clock gates that stay shut in reset, planted in a copy by patch and synthesized, must fail on both benches
check-random-start-fault:
	$(ROOT)/checks/random_start/fault.sh --seeds $(RANDOM_START_SEEDS) --netlist-seeds $(RANDOM_START_NETLIST_SEEDS) \
	  --jobs $(RANDOM_START_JOBS) $(CHECKS_OUT)/random_start_fault

# Every run of the bench on the RTL with each clock gate's pulses checked against its enable, test
# enable and reset, which sign-off's bench may not look at
check-clock-gates: $(CHECK_RTL_TARGET)
	BUILD_DIR=$(CHECKS_OUT)/clock_gates RTL_DIR=$(CHECK_RTL) $(ROOT)/tests/bench/run.sh

# The coefficient memories' functional inputs must not come from a register with an asynchronous clear, and
# no register may be cleared from the other clock's domain or take data from one that is
check-reset: $(RESET_PART_NETLIST) $(RESET_TOP_NETLIST)
	$(ROOT)/checks/reset/run.sh $(RESET_PART_NETLIST) $(RESET_TOP_NETLIST) $(CHECKS_OUT)/reset

# Release 1.2's RTL, synthesized in a copy, must fail both
check-reset-fault:
	$(ROOT)/checks/reset/fault.sh $(CHECKS_OUT)/reset_fault

# One domain's reset must reach the far end of each ring node's handshake as a clear before the toggle that
# it clears, at both corners of both final layouts. It reads the physical checks' inputs and runs among them.
check-reset-order:
	$(ROOT)/checks/reset/order.sh --part "$(PART_FINAL_NETLIST)" "$(PART_PARASITICS)" \
	  --top "$(TOP_FINAL_NETLIST)" "$(TOP_PARASITICS)" "$(CHECK_PART_VIEWS)" --out $(PHYS_OUT)/reset_order

# Six delay cells in front of each level synchronizer of a copy of the final partition, routed and extracted
check-reset-order-fault:
	$(ROOT)/checks/reset/order_fault.sh $(PART_ODB) $(PHYS_OUT)/reset_order_fault
