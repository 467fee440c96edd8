# Hand-off views of both levels, from the final databases and signoff's last full run of each level.
# The sources are those of the physical checks (PART_RESULTS, TOP_RESULTS, PART_SIGNOFF, TOP_SIGNOFF),
# the top's views (TOP_VIEWS) and the BIST runs (HANDOFF_BIST, HANDOFF_BIST_FAULT), all overridable.

HANDOFF ?= $(ROOT)/build/handoff
# A grade's sign-off configurations end in its suffix (_g160)
SIGNOFF_SUFFIX ?=
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_BIST ?= $(CHECKS_OUT)/bist
HANDOFF_BIST_FAULT ?= $(CHECKS_OUT)/bist_fault
HANDOFF_CHECKS := $(ROOT)/checks/handoff
HANDOFF_FLOW := $(ROOT)/flow/handoff
HANDOFF_MODES := func mbist shift capture
HANDOFF_CORNERS := slow typ fast

.PHONY: handoff handoff-part handoff-top handoff-power handoff-bist handoff-manifest handoff-faults

# Every step runs, and the target fails after the last one if any failed.
handoff:
	@failed=""; for step in handoff-part handoff-top handoff-power handoff-bist handoff-manifest; do \
	  echo "handoff: $$step"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step || failed="$$failed $$step"; \
	done; \
	for level in cdec_part cdec_top; do \
	  verdict=$$(sed -n 's/^Verdict: //p' $(HANDOFF)/$$level/ir_em.txt 2>/dev/null); \
	  echo "handoff: IR and EM of $$level: $${verdict:-no report}"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL handoff:$$failed"; exit 1; fi; echo "PASS handoff: $(HANDOFF)"

# Views of one level, copied with their times, which the checks hold against the database's.
# $(1) level, $(2) final results, $(3) signoff folder, $(4) folder of its LEF and
# Liberty, $(5) libraries of the slow corner
define handoff_views
	rm -rf $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	@test -f $(2)/6_final.odb || { echo "FAIL handoff $(1): no database $(2)/6_final.odb"; exit 1; }
	cp -p $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp -p $(4)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(4)/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	$(foreach corner,$(HANDOFF_CORNERS),cp -p $(3)/parasitics/$(CELL_CORNER_$(corner)).spef $(HANDOFF)/$(1)/$(1)_$(corner).spef
	)
	ODB=$(2)/6_final.odb LOGICAL=$(HANDOFF)/$(1)/$(1).v PHYSICAL=$(HANDOFF)/$(1)/$(1)_physical.v \
	  openroad -no_init -no_splash -exit $(HANDOFF_FLOW)/netlist.tcl > $(HANDOFF_WORK)/$(1)/netlist.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/$(1)/netlist.log; exit 1; }
	grep "^netlist:" $(HANDOFF_WORK)/$(1)/netlist.log
	$(foreach mode,$(HANDOFF_MODES),MODE=$(mode) ODB=$(2)/6_final.odb SPEF=$(3)/parasitics/$(CELL_CORNER_slow).spef \
	  SDC=$(ROOT)/flow/sdc/$(1).sdc LIBS="$(5)" OUT=$(HANDOFF)/$(1)/$(1)_$(mode).sdc \
	  openroad -no_init -no_splash -exit $(HANDOFF_FLOW)/sdc.tcl > $(HANDOFF_WORK)/$(1)/sdc_$(mode).log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/$(1)/sdc_$(mode).log; exit 1; }
	)
	openroad -python -no_splash -exit $(HANDOFF_FLOW)/spares.py $(2)/6_final.odb $(HANDOFF)/$(1)/spares.txt \
	  > $(HANDOFF_WORK)/$(1)/spares.log 2>&1 || { grep -v ORD-0039 $(HANDOFF_WORK)/$(1)/spares.log; exit 1; }
	grep "^spares:" $(HANDOFF_WORK)/$(1)/spares.log
endef

# Checks of one level's views, $(1) level, $(2) final results, $(3) signoff folder, $(4) libraries of the
# slow corner, $(5) further arguments of pins.py, $(6) further arguments of sources.py
define handoff_checks
	@cd $(HANDOFF)/$(1) && failed=0; ( \
	  python3 $(HANDOFF_CHECKS)/sources.py --level $(1) --toml $(ROOT)/signoff/$(1)$(SIGNOFF_SUFFIX).toml --report $(3)/report.json \
	    --gds $(1).gds --odb $(2)/6_final.odb --views $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(6) || failed=1; \
	  python3 $(HANDOFF_CHECKS)/pins.py --level $(1) --netlist $(1).v --lef $(1).lef \
	    --libs $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(5) || failed=1; \
	  python3 $(HANDOFF_CHECKS)/netlist.py --level $(1) --netlist $(1).v --physical $(1)_physical.v \
	    --signoff $(3)/layout/final.v --cell-lef $(CELL_LEF)/sg13g2_stdcell.lef || failed=1; \
	  python3 $(HANDOFF_CHECKS)/timing.py --level $(1) --netlist $(1).v --libs $(4) \
	    --sdc $(foreach mode,$(HANDOFF_MODES),$(mode)=$(1)_$(mode).sdc) --signoff $(3)/timing \
	    --out $(HANDOFF_WORK)/$(1)/timing || failed=1; \
	  python3 $(HANDOFF_CHECKS)/timing.py --level $(1) --netlist $(1)_physical.v --libs $(4) \
	    --spef $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(1)_$(corner).spef) --out $(HANDOFF_WORK)/$(1)/timing || failed=1; \
	  exit $$failed ) > checks.txt 2>&1; status=$$?; cat checks.txt; exit $$status
endef

PART_HANDOFF_LIBS = $(call corner_libs,slow,$(PART_MACROS))
TOP_HANDOFF_LIBS = $(call corner_libs,slow,$(TOP_MACROS)) $(HANDOFF)/cdec_part/cdec_part_slow.lib

handoff-part:
	$(call handoff_views,cdec_part,$(PART_RESULTS),$(PART_SIGNOFF),$(PART_RESULTS),$(PART_HANDOFF_LIBS))
	$(call handoff_checks,cdec_part,$(PART_RESULTS),$(PART_SIGNOFF),$(PART_HANDOFF_LIBS),,\
	  --parent-toml $(ROOT)/signoff/cdec_top$(SIGNOFF_SUFFIX).toml --parent-report $(TOP_SIGNOFF)/report.json \
	  --macro-views lef=cdec_part.lef slow=cdec_part_slow.lib typical=cdec_part_typ.lib fast=cdec_part_fast.lib)

# The top reads the partition's views from its own hand-off folder, which handoff-part checks
# against those that the top's sign-off read.
handoff-top:
	@test -f $(HANDOFF)/cdec_part/cdec_part_slow.lib || { echo "FAIL handoff cdec_top: run handoff-part first"; exit 1; }
	$(call handoff_views,cdec_top,$(TOP_RESULTS),$(TOP_SIGNOFF),$(TOP_VIEWS),$(TOP_HANDOFF_LIBS))
	openroad -python -no_splash -exit $(HANDOFF_FLOW)/pin_order.py $(TOP_RESULTS)/6_final.odb south \
	  $(HANDOFF)/cdec_top/column_array.pins --ports 'col_*' --groups u_part0 u_part1 u_part2 u_part3 \
	  --title "for the column array, group p serving columns 1024p to 1024p+1023" > $(HANDOFF_WORK)/cdec_top/pins_south.log 2>&1 \
	  || { grep -v ORD-0039 $(HANDOFF_WORK)/cdec_top/pins_south.log; exit 1; }
	openroad -python -no_splash -exit $(HANDOFF_FLOW)/pin_order.py $(TOP_RESULTS)/6_final.odb north \
	  $(HANDOFF)/cdec_top/readout.pins --ports 'm_axis_*' clk rst_n --title "for the readout" > $(HANDOFF_WORK)/cdec_top/pins_north.log 2>&1 \
	  || { grep -v ORD-0039 $(HANDOFF_WORK)/cdec_top/pins_north.log; exit 1; }
	grep -h "^PASS" $(HANDOFF_WORK)/cdec_top/pins_south.log $(HANDOFF_WORK)/cdec_top/pins_north.log
	$(call handoff_checks,cdec_top,$(TOP_RESULTS),$(TOP_SIGNOFF),$(TOP_HANDOFF_LIBS),\
	  --taps TopMetal2 6 --pins south:column_array.pins north:readout.pins,)

# IR and EM reports at 1.25 times peak power, from check-em and check-ir-sum. A failing figure is
# written into the report and its verdict, and fails no step, since check-em and check-ir-sum already
# fail make signoff for it; a report that cannot be written fails.
handoff-power:
	mkdir -p $(HANDOFF_WORK)
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-em CHECK_STAGE=final > $(HANDOFF_WORK)/em.log 2>&1
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-ir-sum CHECK_STAGE=final > $(HANDOFF_WORK)/ir_sum.log 2>&1
	@failed=0; \
	python3 $(HANDOFF_FLOW)/ir_em.py --level cdec_part --signoff $(PART_SIGNOFF) --em $(HANDOFF_WORK)/em.log \
	  --ir-sum $(HANDOFF_WORK)/ir_sum.log --lef $(HANDOFF)/cdec_part/cdec_part.lef --out $(HANDOFF)/cdec_part/ir_em.txt; \
	status=$$?; [ $$status -eq 0 -o $$status -eq 3 ] || failed=1; \
	python3 $(HANDOFF_FLOW)/ir_em.py --level cdec_top --signoff $(TOP_SIGNOFF) --em $(HANDOFF_WORK)/em.log \
	  --ir-sum $(HANDOFF_WORK)/ir_sum.log --lef $(HANDOFF)/cdec_top/cdec_top.lef --taps TopMetal2 6 --out $(HANDOFF)/cdec_top/ir_em.txt; \
	status=$$?; [ $$status -eq 0 -o $$status -eq 3 ] || failed=1; \
	exit $$failed

handoff-bist:
	mkdir -p $(HANDOFF)
	python3 $(HANDOFF_FLOW)/bist_log.py --run $(HANDOFF_BIST) --fault $(HANDOFF_BIST_FAULT) \
	  --top-netlist $(TOP_SIGNOFF)/layout/final.v --part-netlist $(PART_SIGNOFF)/layout/final.v --out $(HANDOFF)/bist.log

# Sources of each level's files, $(1) level, $(2) final results, $(3) signoff folder, $(4) folder of its LEF and Liberty
handoff_sources = $(1).gds=$(2)/6_final.gds $(1).lef=$(4)/$(1).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib=$(4)/$(1)_$(corner).lib \
	  $(1)_$(corner).spef=$(3)/parasitics/$(CELL_CORNER_$(corner)).spef) \
	"$(1).v=flow/handoff/netlist.tcl from $(2)/6_final.odb, without physical cells" \
	"$(1)_physical.v=flow/handoff/netlist.tcl from $(2)/6_final.odb" \
	$(foreach mode,$(HANDOFF_MODES),"$(1)_$(mode).sdc=flow/handoff/sdc.tcl from flow/sdc/$(1).sdc, mode $(mode)") \
	"spares.txt=flow/handoff/spares.py from $(2)/6_final.odb" \
	"checks.txt=checks/handoff on the files above" \
	"ir_em.txt=flow/handoff/ir_em.py from $(3)/report.json, $(3)/ir and check-em"

handoff-manifest:
	@failed=0; \
	python3 $(HANDOFF_FLOW)/manifest.py $(HANDOFF)/cdec_part "cdec_part hand-off" \
	  $(call handoff_sources,cdec_part,$(PART_RESULTS),$(PART_SIGNOFF),$(PART_RESULTS)) || failed=1; \
	python3 $(HANDOFF_FLOW)/manifest.py $(HANDOFF)/cdec_top "cdec_top hand-off" \
	  $(call handoff_sources,cdec_top,$(TOP_RESULTS),$(TOP_SIGNOFF),$(TOP_VIEWS)) \
	  "column_array.pins=flow/handoff/pin_order.py from $(TOP_RESULTS)/6_final.odb, south edge" \
	  "readout.pins=flow/handoff/pin_order.py from $(TOP_RESULTS)/6_final.odb, north edge" || failed=1; \
	python3 $(HANDOFF_FLOW)/manifest.py $(HANDOFF) "Munnar-CDEC hand-off, the files beside the two levels' folders" \
	  "bist.log=flow/handoff/bist_log.py from $(HANDOFF_BIST) and $(HANDOFF_BIST_FAULT)" || failed=1; \
	exit $$failed

# Each hand-off check on a damaged copy of a view that make handoff wrote, and on the good view
HANDOFF_FAULTS := $(HANDOFF_WORK)/faults
PART_HANDOFF := $(HANDOFF)/cdec_part
TOP_HANDOFF := $(HANDOFF)/cdec_top
handoff_pins = python3 $(HANDOFF_CHECKS)/pins.py --level cdec_part --netlist $(PART_HANDOFF)/cdec_part.v \
	--libs $(foreach corner,$(HANDOFF_CORNERS),$(PART_HANDOFF)/cdec_part_$(corner).lib)
handoff_sources_check = python3 $(HANDOFF_CHECKS)/sources.py --level cdec_part --toml $(ROOT)/signoff/cdec_part.toml \
	--report $(PART_SIGNOFF)/report.json --odb $(PART_RESULTS)/6_final.odb
handoff_timing = python3 $(HANDOFF_CHECKS)/timing.py --level cdec_part --libs $(PART_HANDOFF_LIBS)
handoff_ir_em = python3 $(HANDOFF_FLOW)/ir_em.py --level cdec_top --signoff $(TOP_SIGNOFF) --em $(HANDOFF_WORK)/em.log \
	--ir-sum $(HANDOFF_WORK)/ir_sum.log --taps TopMetal2 6

handoff-faults:
	@test -f $(HANDOFF)/MANIFEST || { echo "FAIL handoff-faults: run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_FAULTS)
	mkdir -p $(HANDOFF_FAULTS)/pins $(HANDOFF_FAULTS)/bist $(HANDOFF_FAULTS)/manifest
	@failed=""; \
	run() { name=$$1; shift; $(EXPECT) $$name "$$@" || failed="$$failed $$name"; }; \
	\
	sed 's/^  PIN col_valid$$/  PIN col_vaild/; s/^  END col_valid$$/  END col_vaild/' $(PART_HANDOFF)/cdec_part.lef > $(HANDOFF_FAULTS)/cdec_part.lef; \
	run lef-good pass "" -- $(handoff_pins) --lef $(PART_HANDOFF)/cdec_part.lef; \
	run lef-pin-name fail "lef: 1 ports missing \(first col_valid\); 1 pins not in the netlist \(first col_vaild\)" -- \
	  $(handoff_pins) --lef $(HANDOFF_FAULTS)/cdec_part.lef; \
	\
	sed '/pin("col_req")/{n;s/direction : output/direction : input/}' $(PART_HANDOFF)/cdec_part_slow.lib > $(HANDOFF_FAULTS)/cdec_part_slow.lib; \
	run lib-direction fail "cdec_part_slow.lib: 1 with another direction \(first col_req input, netlist output\)" -- \
	  python3 $(HANDOFF_CHECKS)/pins.py --level cdec_part --netlist $(PART_HANDOFF)/cdec_part.v --lef $(PART_HANDOFF)/cdec_part.lef \
	  --libs $(HANDOFF_FAULTS)/cdec_part_slow.lib; \
	\
	python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[len(data) // 2] ^= 0x01; open(sys.argv[2], "wb").write(data)' \
	  $(PART_HANDOFF)/cdec_part.gds $(HANDOFF_FAULTS)/cdec_part.gds; \
	run gds-good pass "" -- $(handoff_sources_check) --gds $(PART_HANDOFF)/cdec_part.gds; \
	run gds-byte fail "sources cdec_part gds: sha256 [0-9a-f]+ of cdec_part.gds differs from" -- \
	  $(handoff_sources_check) --gds $(HANDOFF_FAULTS)/cdec_part.gds; \
	\
	cp $(PART_HANDOFF)/cdec_part.lef $(HANDOFF_FAULTS)/stale.lef; touch -d 2000-01-01 $(HANDOFF_FAULTS)/stale.lef; \
	run view-stale fail "stale.lef: written [0-9]+ s before 6_final.odb" -- \
	  $(handoff_sources_check) --gds $(PART_HANDOFF)/cdec_part.gds --views $(HANDOFF_FAULTS)/stale.lef; \
	\
	{ cat $(PART_HANDOFF)/cdec_part_func.sdc; echo 'set_input_delay 1.0 -clock clk [get_ports col_missing]'; } > $(HANDOFF_FAULTS)/missing_port.sdc; \
	run sdc-good pass "" -- $(handoff_timing) --netlist $(PART_HANDOFF)/cdec_part.v --sdc func=$(PART_HANDOFF)/cdec_part_func.sdc \
	  --signoff $(PART_SIGNOFF)/timing --out $(HANDOFF_FAULTS)/timing_good; \
	run sdc-missing-port fail "sdc func: 1 warning, first: .*port 'col_missing' not found" -- \
	  $(handoff_timing) --netlist $(PART_HANDOFF)/cdec_part.v --sdc func=$(HANDOFF_FAULTS)/missing_port.sdc --out $(HANDOFF_FAULTS)/timing_port; \
	\
	sed '0,/set_input_delay 3.300000 /s//set_input_delay 3.000000 /' $(PART_HANDOFF)/cdec_part_func.sdc > $(HANDOFF_FAULTS)/changed.sdc; \
	run sdc-changed fail "sdc func: changed.sdc as the timer holds it differs from signoff's func" -- \
	  $(handoff_timing) --netlist $(PART_HANDOFF)/cdec_part.v --sdc func=$(HANDOFF_FAULTS)/changed.sdc \
	  --signoff $(PART_SIGNOFF)/timing --out $(HANDOFF_FAULTS)/timing_changed; \
	\
	sed 's/^\*1 .*/*1 no_such_net/' $(PART_HANDOFF)/cdec_part_slow.spef > $(HANDOFF_FAULTS)/cdec_part_slow.spef; \
	run spef-net fail "spef slow: [0-9]+ warnings?, first: .*net no_such_net not found" -- \
	  $(handoff_timing) --netlist $(PART_HANDOFF)/cdec_part_physical.v --spef slow=$(HANDOFF_FAULTS)/cdec_part_slow.spef \
	  --out $(HANDOFF_FAULTS)/timing_spef; \
	\
	sed '0,/\.D(\([^)]*\))/s//.D(fault_net)/' $(PART_HANDOFF)/cdec_part.v > $(HANDOFF_FAULTS)/cdec_part.v; \
	run netlist-good pass "" -- python3 $(HANDOFF_CHECKS)/netlist.py --level cdec_part --netlist $(PART_HANDOFF)/cdec_part.v \
	  --physical $(PART_HANDOFF)/cdec_part_physical.v --signoff $(PART_SIGNOFF)/layout/final.v --cell-lef $(CELL_LEF)/sg13g2_stdcell.lef; \
	run netlist-connection fail "netlist cdec_part cdec_part.v: 1 instances differ, first .* on pin D" -- \
	  python3 $(HANDOFF_CHECKS)/netlist.py --level cdec_part --netlist $(HANDOFF_FAULTS)/cdec_part.v \
	  --physical $(PART_HANDOFF)/cdec_part_physical.v --signoff $(PART_SIGNOFF)/layout/final.v --cell-lef $(CELL_LEF)/sg13g2_stdcell.lef; \
	\
	awk '$$1 == "clk" { $$4 = sprintf("%.3f", $$4 + 0.96) } { print }' $(TOP_HANDOFF)/readout.pins > $(HANDOFF_FAULTS)/pins/readout.pins; \
	run pin-order-position fail "readout.pins: clk at [0-9.]+ um, 0.200 by 0.720 on Metal2, the LEF has" -- \
	  python3 $(HANDOFF_CHECKS)/pins.py --level cdec_top --netlist $(TOP_HANDOFF)/cdec_top.v --lef $(TOP_HANDOFF)/cdec_top.lef \
	  --libs $(TOP_HANDOFF)/cdec_top_slow.lib --pins north:$(HANDOFF_FAULTS)/pins/readout.pins; \
	\
	$(PHYS_PYTHON) $(PHYS)/odb_damage.py $(TOP_RESULTS)/6_final.odb $(HANDOFF_FAULTS)/top_moved.odb move u_part1 1000 > /dev/null 2>&1; \
	run pin-order-group fail "pin order south: col_.* lies outside group 1, u_part1" -- \
	  $(PHYS_PYTHON) $(HANDOFF_FLOW)/pin_order.py $(HANDOFF_FAULTS)/top_moved.odb south $(HANDOFF_FAULTS)/moved.pins \
	  --ports 'col_*' --groups u_part0 u_part1 u_part2 u_part3; \
	\
	awk '/^  PIN VDD$$/ { inside = 1 } inside && /^    PORT$$/ && !dropped { skip = 1; dropped = 1 } \
	  !skip { print } skip && /^    END$$/ { skip = 0 }' $(TOP_HANDOFF)/cdec_top.lef > $(HANDOFF_FAULTS)/five_taps.lef; \
	run ir-em-taps fail "ir-em cdec_top: report written .*failing .*taps VDD" -- \
	  $(handoff_ir_em) --lef $(HANDOFF_FAULTS)/five_taps.lef --out $(HANDOFF_FAULTS)/five_taps.txt; \
	\
	cp $(HANDOFF_BIST)/cdec_top.v $(HANDOFF_BIST)/cdec_part.v $(HANDOFF_FAULTS)/bist/; \
	sed 's/^\(clean run: .*\)macros failing 00000$$/\1macros failing 00010/' $(HANDOFF_BIST)/bist.log > $(HANDOFF_FAULTS)/bist/bist.log; \
	run bist-log fail "the clean run shows macros \[4\] failing" -- \
	  python3 $(HANDOFF_FLOW)/bist_log.py --run $(HANDOFF_FAULTS)/bist --fault $(HANDOFF_BIST_FAULT) \
	  --top-netlist $(TOP_SIGNOFF)/layout/final.v --part-netlist $(PART_SIGNOFF)/layout/final.v --out $(HANDOFF_FAULTS)/bist.log; \
	\
	cp $(HANDOFF)/bist.log $(HANDOFF_FAULTS)/manifest/; touch $(HANDOFF_FAULTS)/manifest/notes.txt; \
	run manifest-unlisted fail "manifest .*: notes.txt has no source" -- \
	  python3 $(HANDOFF_FLOW)/manifest.py $(HANDOFF_FAULTS)/manifest "fault" "bist.log=copy"; \
	\
	if [ -n "$$failed" ]; then echo "FAIL handoff faults missed:$$failed"; exit 1; fi; echo "PASS handoff faults"
