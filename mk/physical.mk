# The project's own physical and timing checks, beside signoff's. CHECK_STAGE=place runs them on the
# placed databases before a routed layout and signoff's results exist.

PHYS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PHYS := $(PHYS_ROOT)/checks/physical
PHYS_OUT := $(PHYS_ROOT)/build/checks_phys
PHYS_PYTHON := openroad -python -no_splash -exit
EXPECT := $(PHYS)/expect.sh

PHYS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF ?= $(PHYS_PLATFORM)/lef/sg13g2_tech.lef
LAYER_MAP ?= $(PHYS_PLATFORM)/sg13g2.map
# Release 1.2: the results with spares and decap
PART_RESULTS ?= $(PHYS_ROOT)/build/flow/cdec_part/results/ihp-sg13g2/cdec_part/spares
TOP_RESULTS ?= $(PHYS_ROOT)/build/flow/cdec_top/results/ihp-sg13g2/cdec_top/spares
PART_SIGNOFF ?= $(PHYS_ROOT)/build/signoff/cdec_part
TOP_SIGNOFF ?= $(PHYS_ROOT)/build/signoff/cdec_top
PART_CHECK_SDC ?= $(PHYS_ROOT)/flow/sdc/cdec_part.sdc
TOP_CHECK_SDC ?= $(PHYS_ROOT)/flow/sdc/cdec_top.sdc

# Inputs by stage
CHECK_STAGE ?= final
ifeq ($(CHECK_STAGE),place)
PART_ODB ?= $(PART_RESULTS)/3_place.odb
TOP_ODB ?= $(TOP_RESULTS)/3_place.odb
TOP_GDS ?= $(PHYS_OUT)/views/cdec_top.gds
PART_FINAL_NETLIST ?= $(PHYS_OUT)/views/cdec_part.v
TOP_FINAL_NETLIST ?= $(PHYS_OUT)/views/cdec_top.v
PART_PARASITICS ?=
TOP_PARASITICS ?=
FLAT_CLOCKS ?= --ideal
else
PART_ODB ?= $(PART_RESULTS)/6_final.odb
TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
TOP_GDS ?= $(TOP_RESULTS)/6_final.gds
PART_FINAL_NETLIST ?= $(PART_SIGNOFF)/layout/final.v
TOP_FINAL_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
PART_PARASITICS ?= $(PART_SIGNOFF)/parasitics
TOP_PARASITICS ?= $(TOP_SIGNOFF)/parasitics
FLAT_CLOCKS ?=
endif
CHECK_PART_VIEWS ?= $(PART_RESULTS)

.PHONY: check-physical check-tm2 check-trunk check-em check-ir-sum check-channels check-clock-balance check-flat-timing \
	check-physical-faults check-tm2-fault check-trunk-fault check-em-fault check-ir-sum-fault check-channels-fault \
	check-clock-balance-fault check-flat-timing-fault

# Every check runs, and the target fails after the last one if any failed. The reset order
# needs routed parasitics, so a run at placement leaves it out and says so.
PHYS_RESET_ORDER = $(if $(filter place,$(CHECK_STAGE)),,reset-order)
check-physical:
	@$(if $(PHYS_RESET_ORDER),,echo "check-reset-order: not run at placement";) \
	failed=""; for check in tm2 trunk em ir-sum channels clock-balance flat-timing $(PHYS_RESET_ORDER); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL physical checks:$$failed"; exit 1; fi; echo "PASS physical checks"

check-physical-faults:
	@$(if $(PHYS_RESET_ORDER),,echo "check-reset-order-fault: not run at placement";) \
	failed=""; for check in tm2 trunk em ir-sum channels clock-balance flat-timing $(PHYS_RESET_ORDER); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check-fault || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL physical faults missed:$$failed"; exit 1; fi; echo "PASS physical faults"

# Views written from the databases
# They are written afresh on every run, since the flow's own rules would rebuild a missing database.
.PHONY: phys-force
phys-force:

$(PHYS_OUT)/views/cdec_top.gds: phys-force
	@test -f $(TOP_ODB) || { echo "FAIL stream: no database at $(TOP_ODB)"; exit 1; }
	mkdir -p $(@D)
	ODB=$(TOP_ODB) DEF=$(@D)/cdec_top.def openroad -no_init -exit $(PHYS_ROOT)/flow/lib/write_def.tcl > $(@D)/cdec_top_def.log 2>&1 \
	  || { tail -5 $(@D)/cdec_top_def.log; exit 1; }
	$(PYTHON_EXE) $(PHYS)/stream.py $(@D)/cdec_top.def $@ --map $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(PHYS_PLATFORM)/lef/sg13g2_stdcell.lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	  $(CHECK_PART_VIEWS)/cdec_part.lef

$(PHYS_OUT)/views/cdec_part.v: phys-force
	@test -f $(PART_ODB) || { echo "FAIL netlist: no database at $(PART_ODB)"; exit 1; }
	mkdir -p $(@D)
	ODB=$(PART_ODB) NETLIST=$@ openroad -no_init -exit $(PHYS)/write_netlist.tcl > $(@D)/cdec_part_netlist.log 2>&1 \
	  || { tail -5 $(@D)/cdec_part_netlist.log; exit 1; }

$(PHYS_OUT)/views/cdec_top.v: phys-force
	@test -f $(TOP_ODB) || { echo "FAIL netlist: no database at $(TOP_ODB)"; exit 1; }
	mkdir -p $(@D)
	ODB=$(TOP_ODB) NETLIST=$@ openroad -no_init -exit $(PHYS)/write_netlist.tcl > $(@D)/cdec_top_netlist.log 2>&1 \
	  || { tail -5 $(@D)/cdec_top_netlist.log; exit 1; }

# TopMetal2 wide-line spacing (TM2.bR)
check-tm2: $(if $(filter place,$(CHECK_STAGE)),$(TOP_GDS))
	mkdir -p $(PHYS_OUT)/tm2
	$(PYTHON_EXE) $(PHYS)/tm2_spacing.py $(TOP_GDS) --map $(LAYER_MAP) --report $(PHYS_OUT)/tm2/cdec_top.txt

check-tm2-fault:
	mkdir -p $(PHYS_OUT)/faults/tm2
	$(PYTHON_EXE) $(PHYS)/tm2_sample.py $(PHYS_OUT)/faults/tm2/legal.gds --map $(LAYER_MAP)
	$(PYTHON_EXE) $(PHYS)/tm2_sample.py $(PHYS_OUT)/faults/tm2/violation.gds --map $(LAYER_MAP) --violation
	$(EXPECT) tm2-legal pass "" -- $(PYTHON_EXE) $(PHYS)/tm2_spacing.py $(PHYS_OUT)/faults/tm2/legal.gds --map $(LAYER_MAP)
	$(EXPECT) tm2-violation fail "closest 4.000 um for 60.0 um" -- \
	  $(PYTHON_EXE) $(PHYS)/tm2_spacing.py $(PHYS_OUT)/faults/tm2/violation.gds --map $(LAYER_MAP)

# Clock arrival at the partitions' clock pins within 0.1 ns of each other, slow corner, final parasitics
BALANCE_SPEF ?= $(TOP_RESULTS)/6_final.spef
BALANCE_LIBS = $(PHYS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(CHECK_PART_VIEWS)/cdec_part_slow.lib
balance = env EXTRA_TCL=$(1) ODB=$(TOP_ODB) SPEF=$(BALANCE_SPEF) SDC=$(TOP_CHECK_SDC) LIBS="$(BALANCE_LIBS)" BOUND=0.1 \
	openroad -no_init -no_splash -exit $(PHYS)/clock_balance.tcl

check-clock-balance:
	@$(balance) 2>&1 | grep "clock-balance"; exit $${PIPESTATUS[0]}

# A tap buffer 0.3 ns slow on partition 1's clk branch
check-clock-balance-fault:
	mkdir -p $(PHYS_OUT)/faults/balance
	echo 'set_assigned_delay -cell -from [get_pins clock_trunk_clk_left_east_2/A] -to [get_pins clock_trunk_clk_left_east_2/X] 0.3' \
	  > $(PHYS_OUT)/faults/balance/slow_tap.tcl
	$(EXPECT) clock-balance-slow-tap fail "clock-balance clk: .*spread 0.[2-9]" -- \
	  $(call balance,$(PHYS_OUT)/faults/balance/slow_tap.tcl)

# Clock trunks at twice the default width and spacing
check-trunk:
	$(PHYS_PYTHON) $(PHYS)/clock_trunk.py $(TOP_ODB) $(PART_ODB)

# The port nets' wires are redrawn in a corner of the die at the trunk width, and once at the default
# width, and the real layout is judged once with no room for pin access.
check-trunk-fault:
	mkdir -p $(PHYS_OUT)/faults/trunk
	$(PHYS_PYTHON) $(PHYS)/odb_damage.py $(TOP_ODB) $(PHYS_OUT)/faults/trunk/top.odb trunk clk ring_clk
	$(PHYS_PYTHON) $(PHYS)/odb_damage.py $(TOP_ODB) $(PHYS_OUT)/faults/trunk/top_narrow.odb trunk clk ring_clk --narrow ring_clk
	$(PHYS_PYTHON) $(PHYS)/odb_damage.py $(PART_ODB) $(PHYS_OUT)/faults/trunk/part.odb trunk clk ring_clk
	$(PHYS_PYTHON) $(PHYS)/odb_damage.py $(PART_ODB) $(PHYS_OUT)/faults/trunk/part_narrow.odb trunk clk ring_clk --narrow clk
	$(EXPECT) trunk-wide pass "" -- $(PHYS_PYTHON) $(PHYS)/clock_trunk.py $(PHYS_OUT)/faults/trunk/top.odb $(PHYS_OUT)/faults/trunk/part.odb \
	  --nets clk ring_clk
	$(EXPECT) trunk-narrow-top fail "trunk ring_clk top wires: net ring_clk" -- \
	  $(PHYS_PYTHON) $(PHYS)/clock_trunk.py $(PHYS_OUT)/faults/trunk/top_narrow.odb $(PHYS_OUT)/faults/trunk/part.odb --nets clk ring_clk
	$(EXPECT) trunk-narrow fail "trunk clk cdec_part wires" -- \
	  $(PHYS_PYTHON) $(PHYS)/clock_trunk.py $(PHYS_OUT)/faults/trunk/top.odb $(PHYS_OUT)/faults/trunk/part_narrow.odb --nets clk ring_clk
	$(EXPECT) trunk-taper fail "beyond the pin-access bound of 0 um" -- \
	  $(PHYS_PYTHON) $(PHYS)/clock_trunk.py $(TOP_ODB) $(PART_ODB) --taper 0

# Supply EM at 1.25 times peak power, from signoff's currents and per-instance power
EM_PART_POWER = $(PART_SIGNOFF)/power/instances.tsv
EM_TOP_POWER = $(TOP_SIGNOFF)/power/instances.tsv
check-em:
	@failed=0; \
	$(PHYS_PYTHON) $(PHYS)/em.py $(PART_ODB) $(PART_SIGNOFF)/ir $(TECH_LEF) --power $(EM_PART_POWER) --level cdec_part || failed=1; \
	$(PHYS_PYTHON) $(PHYS)/em.py $(TOP_ODB) $(TOP_SIGNOFF)/ir $(TECH_LEF) --power $(EM_TOP_POWER) --level cdec_top || failed=1; \
	exit $$failed

# The sample currents load every layer to 90% of its limit, and one layer to 110%. The stray case adds the
# VDD sample's Metal1 wire and Via1 rows to VSS, where they lie on no shape of the net. The join cases put
# rail current into a cell's pin finger, alone at 110% of the rail's limit, and at 60% and 45% beside a rail
# segment that carries as much. The crossing cases run from one cell's pin shape across the rail into the
# pin shape of a cell in the next row, and the along cases run along the rail inside a touching pin shape,
# each at 110% and at 90% of the rail's limit. The finger cases judge each cell's own current in its
# narrowest Metal1 supply-pin shape: the partition's sign-off power four times over, and one cell's power
# set to fill its shape to 110% and to 90% of the limit.
check-em-fault:
	mkdir -p $(PHYS_OUT)/faults/em/part_stray
	$(PHYS_PYTHON) $(PHYS)/em_sample.py $(PART_ODB) $(PHYS_OUT)/faults/em/part
	cp $(PHYS_OUT)/faults/em/part/VDD.current.csv $(PHYS_OUT)/faults/em/part/*.log $(PHYS_OUT)/faults/em/part_stray/
	{ cat $(PHYS_OUT)/faults/em/part/VSS.current.csv; grep -E '^Metal1,[^,]*,[^,]*,Metal[12],' $(PHYS_OUT)/faults/em/part/VDD.current.csv; } \
	  > $(PHYS_OUT)/faults/em/part_stray/VSS.current.csv
	$(PHYS_PYTHON) $(PHYS)/em_sample.py $(PART_ODB) $(PHYS_OUT)/faults/em/part_over --over TopMetal1
	$(PHYS_PYTHON) $(PHYS)/em_sample.py $(TOP_ODB) $(PHYS_OUT)/faults/em/top
	$(PHYS_PYTHON) $(PHYS)/em_sample.py $(TOP_ODB) $(PHYS_OUT)/faults/em/top_over --over TopVia2
	$(PHYS_PYTHON) $(PHYS)/em_sample.py $(PART_ODB) $(PHYS_OUT)/faults/em/join_over --join 1.1
	$(PHYS_PYTHON) $(PHYS)/em_sample.py $(PART_ODB) $(PHYS_OUT)/faults/em/join_parallel --join 0.6 --parallel
	$(PHYS_PYTHON) $(PHYS)/em_sample.py $(PART_ODB) $(PHYS_OUT)/faults/em/join_within --join 0.45 --parallel
	$(PHYS_PYTHON) $(PHYS)/em_sample.py $(PART_ODB) $(PHYS_OUT)/faults/em/cross_over --cross 1.1
	$(PHYS_PYTHON) $(PHYS)/em_sample.py $(PART_ODB) $(PHYS_OUT)/faults/em/cross_within --cross 0.9
	$(PHYS_PYTHON) $(PHYS)/em_sample.py $(PART_ODB) $(PHYS_OUT)/faults/em/along_over --along 1.1
	$(PHYS_PYTHON) $(PHYS)/em_sample.py $(PART_ODB) $(PHYS_OUT)/faults/em/along_within --along 0.9
	$(PHYS_PYTHON) $(PHYS)/em_sample.py $(PART_ODB) $(PHYS_OUT)/faults/em/fingers_scaled --power $(EM_PART_POWER) --power-scale 4
	$(PHYS_PYTHON) $(PHYS)/em_sample.py $(PART_ODB) $(PHYS_OUT)/faults/em/fingers_over --power $(EM_PART_POWER) --hot 1.1
	$(PHYS_PYTHON) $(PHYS)/em_sample.py $(PART_ODB) $(PHYS_OUT)/faults/em/fingers_within --power $(EM_PART_POWER) --hot 0.9
	sed 's/DCCURRENTDENSITY AVERAGE 16 ;/DCCURRENTDENSITY AVERAGE 20 ;/' $(TECH_LEF) > $(PHYS_OUT)/faults/em/tech.lef
	$(EXPECT) em-part pass "" -- $(PHYS_PYTHON) $(PHYS)/em.py $(PART_ODB) $(PHYS_OUT)/faults/em/part $(TECH_LEF) --power $(EM_PART_POWER) --level cdec_part
	$(EXPECT) em-top pass "" -- $(PHYS_PYTHON) $(PHYS)/em.py $(TOP_ODB) $(PHYS_OUT)/faults/em/top $(TECH_LEF) --power $(EM_TOP_POWER) --level cdec_top
	$(EXPECT) em-part-over fail "TopMetal1: worst" -- \
	  $(PHYS_PYTHON) $(PHYS)/em.py $(PART_ODB) $(PHYS_OUT)/faults/em/part_over $(TECH_LEF) --power $(EM_PART_POWER) --level cdec_part
	$(EXPECT) em-top-over fail "TopVia2: worst" -- \
	  $(PHYS_PYTHON) $(PHYS)/em.py $(TOP_ODB) $(PHYS_OUT)/faults/em/top_over $(TECH_LEF) --power $(EM_TOP_POWER) --level cdec_top
	$(EXPECT) em-part-stray fail "VSS segments: [0-9]+ rows, 2 not on" -- \
	  $(PHYS_PYTHON) $(PHYS)/em.py $(PART_ODB) $(PHYS_OUT)/faults/em/part_stray $(TECH_LEF) --power $(EM_PART_POWER) --level cdec_part
	$(EXPECT) em-join-within pass "" -- \
	  $(PHYS_PYTHON) $(PHYS)/em.py $(PART_ODB) $(PHYS_OUT)/faults/em/join_within $(TECH_LEF) --power $(EM_PART_POWER) --level cdec_part
	$(EXPECT) em-join-over fail "VDD Metal1: worst 0.66 mA/um" -- \
	  $(PHYS_PYTHON) $(PHYS)/em.py $(PART_ODB) $(PHYS_OUT)/faults/em/join_over $(TECH_LEF) --power $(EM_PART_POWER) --level cdec_part
	$(EXPECT) em-join-parallel fail "VDD Metal1: worst 0.72 mA/um" -- \
	  $(PHYS_PYTHON) $(PHYS)/em.py $(PART_ODB) $(PHYS_OUT)/faults/em/join_parallel $(TECH_LEF) --power $(EM_PART_POWER) --level cdec_part
	$(EXPECT) em-cross-within pass "" -- \
	  $(PHYS_PYTHON) $(PHYS)/em.py $(PART_ODB) $(PHYS_OUT)/faults/em/cross_within $(TECH_LEF) --power $(EM_PART_POWER) --level cdec_part
	$(EXPECT) em-cross-over fail "VDD Metal1: worst 0.66 mA/um" -- \
	  $(PHYS_PYTHON) $(PHYS)/em.py $(PART_ODB) $(PHYS_OUT)/faults/em/cross_over $(TECH_LEF) --power $(EM_PART_POWER) --level cdec_part
	$(EXPECT) em-along-within pass "" -- \
	  $(PHYS_PYTHON) $(PHYS)/em.py $(PART_ODB) $(PHYS_OUT)/faults/em/along_within $(TECH_LEF) --power $(EM_PART_POWER) --level cdec_part
	$(EXPECT) em-along-over fail "VDD Metal1: worst 0.66 mA/um" -- \
	  $(PHYS_PYTHON) $(PHYS)/em.py $(PART_ODB) $(PHYS_OUT)/faults/em/along_over $(TECH_LEF) --power $(EM_PART_POWER) --level cdec_part
	$(EXPECT) em-fingers-scaled fail "VDD cell fingers: worst .*, [1-9][0-9]* of [0-9]+ over" -- \
	  $(PHYS_PYTHON) $(PHYS)/em.py $(PART_ODB) $(PHYS_OUT)/faults/em/fingers_scaled $(TECH_LEF) \
	  --power $(PHYS_OUT)/faults/em/fingers_scaled/instances.tsv --level cdec_part
	$(EXPECT) em-fingers-over fail "cell fingers: worst .* Metal1 pin shape, 0.66 mA/um \(66%" -- \
	  $(PHYS_PYTHON) $(PHYS)/em.py $(PART_ODB) $(PHYS_OUT)/faults/em/fingers_over $(TECH_LEF) \
	  --power $(PHYS_OUT)/faults/em/fingers_over/instances.tsv --level cdec_part
	$(EXPECT) em-fingers-within pass "" -- $(PHYS_PYTHON) $(PHYS)/em.py $(PART_ODB) $(PHYS_OUT)/faults/em/fingers_within \
	  $(TECH_LEF) --power $(PHYS_OUT)/faults/em/fingers_within/instances.tsv --level cdec_part
	$(EXPECT) em-lef fail "lef TopMetal2" -- \
	  $(PHYS_PYTHON) $(PHYS)/em.py $(PART_ODB) $(PHYS_OUT)/faults/em/part $(PHYS_OUT)/faults/em/tech.lef --power $(EM_PART_POWER) --level cdec_part

# Static IR drop of both levels added
check-ir-sum:
	python3 $(PHYS)/ir_sum.py $(PART_SIGNOFF) $(TOP_SIGNOFF)

check-ir-sum-fault:
	rm -rf $(PHYS_OUT)/faults/ir
	python3 $(PHYS)/ir_sample.py $(PHYS_OUT)/faults/ir/good/cdec_part --drop VDD 0.7 --drop VSS 0.6
	python3 $(PHYS)/ir_sample.py $(PHYS_OUT)/faults/ir/good/cdec_top --drop VDD 0.75 --drop VSS 0.7 --voltages
	python3 $(PHYS)/ir_sample.py $(PHYS_OUT)/faults/ir/bad/cdec_part --drop VDD 0.9 --drop VSS 0.6
	cp -r $(PHYS_OUT)/faults/ir/good/cdec_top $(PHYS_OUT)/faults/ir/bad/
	$(EXPECT) ir-sum-within pass "" -- python3 $(PHYS)/ir_sum.py $(PHYS_OUT)/faults/ir/good/cdec_part $(PHYS_OUT)/faults/ir/good/cdec_top
	$(EXPECT) ir-sum-over fail "ir-sum VDD: 2.062 %" -- \
	  python3 $(PHYS)/ir_sum.py $(PHYS_OUT)/faults/ir/bad/cdec_part $(PHYS_OUT)/faults/ir/bad/cdec_top

# Channels between the partitions
check-channels:
	$(PHYS_PYTHON) $(PHYS)/channels.py $(TOP_ODB)

check-channels-fault:
	mkdir -p $(PHYS_OUT)/faults/channels
	$(PHYS_PYTHON) $(PHYS)/odb_damage.py $(TOP_ODB) $(PHYS_OUT)/faults/channels/top.odb move u_part3 5.0
	$(EXPECT) channels-wide fail "channel u_part2-u_part3" -- $(PHYS_PYTHON) $(PHYS)/channels.py $(PHYS_OUT)/faults/channels/top.odb

# Flat timing across the hierarchy
check-flat-timing: $(if $(filter place,$(CHECK_STAGE)),$(PART_FINAL_NETLIST) $(TOP_FINAL_NETLIST))
	python3 $(PHYS)/flat_timing.py --top-netlist $(TOP_FINAL_NETLIST) --part-netlist $(PART_FINAL_NETLIST) \
	  $(if $(TOP_PARASITICS),--top-parasitics $(TOP_PARASITICS)) $(if $(PART_PARASITICS),--part-parasitics $(PART_PARASITICS)) \
	  --sdc $(TOP_CHECK_SDC) --part-sdc $(PART_CHECK_SDC) $(FLAT_CLOCKS) --out $(PHYS_OUT)/flat_timing

# One accumulator memory of partition 2 made slow to read: 8 ns from A_CLK to A_DOUT[0], beyond
# the whole period, which the top's view of the partition can't show and the flat run must.
FLAT_FAULT := set_assigned_delay -cell -from [get_pins u_part2/u_acc_mem0.u_macro/A_CLK] -to [get_pins {u_part2/u_acc_mem0.u_macro/A_DOUT[0]}] 8.0
check-flat-timing-fault: $(if $(filter place,$(CHECK_STAGE)),$(PART_FINAL_NETLIST) $(TOP_FINAL_NETLIST))
	mkdir -p $(PHYS_OUT)/faults/flat_timing
	{ cat $(TOP_CHECK_SDC); echo '$(FLAT_FAULT)'; } > $(PHYS_OUT)/faults/flat_timing/slow_read.sdc
	$(EXPECT) flat-timing-slow-read fail "func slow setup: worst -[0-9.]+ ns, .* u_part2/u_acc_mem0.u_macro/A_DOUT\[0\] to u_part2/" -- \
	  python3 $(PHYS)/flat_timing.py --top-netlist $(TOP_FINAL_NETLIST) --part-netlist $(PART_FINAL_NETLIST) \
	  $(if $(TOP_PARASITICS),--top-parasitics $(TOP_PARASITICS)) $(if $(PART_PARASITICS),--part-parasitics $(PART_PARASITICS)) \
	  --sdc $(PHYS_OUT)/faults/flat_timing/slow_read.sdc --part-sdc $(PART_CHECK_SDC) $(FLAT_CLOCKS) \
	  --modes func --corners slow --out $(PHYS_OUT)/faults/flat_timing/run
