# Physical design flow of cdec_part and cdec_top, through global placement

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build/flow
export TMPDIR := /tmp
export PROJECT_ROOT := $(ROOT)

# Both levels are built from build/eco/rtl, which make eco-rtl writes: rtl/ as released in 1.0 with
# the patches in eco/ (mk/eco.mk). The list is read when used.
TOP_ONLY_RTL := cdec_pipe cdec_sequencer cdec_linebuf_ctrl cdec_linebuf_collar cdec_readout cdec_out_fifo \
	cdec_mbist_ctrl cdec_ring_master cdec_top_regs cdec_top
RTL_FILES = $(ROOT)/build/eco/rtl/cdec_pkg.sv $(filter-out %/cdec_pkg.sv,$(wildcard $(ROOT)/build/eco/rtl/*.sv))
RTL_DEPS = $(wildcard $(ROOT)/build/eco/rtl/*.sv) | $(ROOT)/build/eco/rtl/.patched
PART_RTL_DEPS = $(filter-out $(foreach m,$(TOP_ONLY_RTL),%/$(m).sv),$(wildcard $(ROOT)/build/eco/rtl/*.sv)) \
	| $(ROOT)/build/eco/rtl/.patched
SYNTH_PERIOD_PS := 7143
PART_HOLD_MARGIN := 0.05

# The 160 MHz grade (GRADE=g160, mk/g160.mk) runs the same targets on its own RTL, in its own
# folders and at 6.25 ns. Its RTL is made by make g160-rtl, so the list is read when used.
GRADE ?=
ifeq ($(GRADE),g160)
BUILD := $(ROOT)/build/g160/flow
RTL_FILES = $(ROOT)/build/g160/rtl/cdec_pkg.sv $(filter-out %/cdec_pkg.sv,$(wildcard $(ROOT)/build/g160/rtl/*.sv))
RTL_DEPS = $(wildcard $(ROOT)/build/g160/rtl/*.sv) | $(ROOT)/build/g160/rtl/.patched
PART_RTL_DEPS = $(filter-out $(foreach m,$(TOP_ONLY_RTL),%/$(m).sv),$(wildcard $(ROOT)/build/g160/rtl/*.sv)) \
	| $(ROOT)/build/g160/rtl/.patched
SYNTH_PERIOD_PS := 6250
export CLK_PERIOD := 6.25
# Decap before detailed routing, in the flow's routing stage and in the ECO's
export DECAP_CELLS := sg13g2_decap_8 sg13g2_decap_4
# The partition's ECO buffers every net over 0.1 pF or 1.0 ns at its driver. Its hold margin stays
# at 0.05 ns: 0.12 ns left the one coefficient memory input that misses hold at sign-off worse
# (-0.065 ns against -0.029 ns) and delayed a scan input past its setup budget.
PART_DRIVE_LIMITS := 0.1 1.0
endif
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SLOW_CELLS := $(CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib

PART_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist

# ORFS runs one block in build/flow/BLOCK; $(1) is the block
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(BUILD)/$(1) FLOW_VARIANT=base \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk
results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
reports = $(BUILD)/$(1)/reports/ihp-sg13g2/$(1)/base
slow_libs = $(SLOW_CELLS) $(foreach m,$(1),$(SRAM)/lib/$(m)_slow_1p08V_125C.lib)

.PHONY: place part-synth part-floorplan part-place part-picture part-timing part-check part-hold \
	part-abstract part-cts part-grt part-route part-eco part-hold-eco part-short-repair part-final part-final-views part-final-timing part-cts-timing top-synth top-floorplan top-place top-picture top-final-picture top-timing top-check top-cts top-grt top-route top-final top-route-timing top-eco top-hold-eco top-final-views top-final-timing top-cts-timing \
	clean-part clean-top

place: part-place top-place

# Clock-only constraints, used until the committed SDC exists
$(BUILD)/sdc/%.sdc:
	mkdir -p $(@D)
	printf '%s\n' \
	  'create_clock -name clk -period 7.1428 [get_ports clk]' \
	  'create_clock -name ring_clk -period 50.0 [get_ports ring_clk]' \
	  'set_clock_groups -asynchronous -group clk -group ring_clk' \
	  'set_clock_uncertainty -setup 0.2 [get_clocks clk]' \
	  'set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]' \
	  'set_clock_uncertainty -hold 0.05 [all_clocks]' > $@

PART_SDC := $(firstword $(wildcard $(ROOT)/flow/sdc/cdec_part.sdc) $(BUILD)/sdc/cdec_part.sdc)
TOP_SDC := $(firstword $(wildcard $(ROOT)/flow/sdc/cdec_top.sdc) $(BUILD)/sdc/cdec_top.sdc)
export PART_SDC TOP_SDC

# Synthesis, $(1) block, $(2) macros, $(3) blackboxes
define synthesize
	mkdir -p $(@D)
	SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) SYNTH_MACROS="$(2)" SYNTH_BLACKBOXES="$(3)" \
	  SYNTH_FILES="$(RTL_FILES)" yosys -c $(ROOT)/flow/synth/synth.tcl > $(@D)/yosys.log 2>&1 \
	  || { tail -20 $(@D)/yosys.log; exit 1; }
	$(PYTHON_EXE) $(ROOT)/flow/lib/cells.py synth $(@D) | tee $(@D)/cells.txt
endef

# Picture of a stage, $(1) block, $(2) odb, $(3) png, $(4) LEFs
define picture
	ODB=$(2) DEF=$(basename $(3)).def openroad -no_init -exit $(ROOT)/flow/lib/write_def.tcl > /dev/null
	klayout -zz -r $(ROOT)/flow/lib/picture.py -rd def=$(basename $(3)).def -rd out=$(3) \
	  -rd lefs="$(CELL_LEF)/sg13g2_tech.lef $(CELL_LEF)/sg13g2_stdcell.lef $(4)"
	@echo "picture: $(3)"
endef

# Partition
PART_NETLIST := $(BUILD)/cdec_part/synth/cdec_part.v
export PART_NETLIST

part-synth: $(PART_NETLIST)

$(PART_NETLIST): $(ROOT)/flow/synth/synth.tcl $(PART_RTL_DEPS)
	$(call synthesize,cdec_part,$(PART_MACROS),)

part-floorplan: $(PART_NETLIST) $(PART_SDC)
	$(call orfs,cdec_part) floorplan

part-place: part-floorplan
	$(call orfs,cdec_part) place
	@grep -h "^scan:\|^ties:" $(call results,cdec_part)/../../../../logs/ihp-sg13g2/cdec_part/base/3_3_place_gp.log || true

# Reports read the placed database as it stands; part-place rebuilds it.
PART_PLACED := $(call results,cdec_part)/3_place.odb
$(PART_PLACED):
	$(MAKE) part-place

part-picture: $(PART_PLACED)
	$(call picture,cdec_part,$(call results,cdec_part)/3_place.odb,$(BUILD)/cdec_part/place.png,$(foreach m,$(PART_MACROS),$(SRAM)/lef/$(m).lef))

part-timing: $(PART_PLACED)
	for mode in func mbist shift; do \
	  SIGNOFF_MODE=$$mode ODB=$(call results,cdec_part)/3_place.odb SDC=$(PART_SDC) LIBS="$(call slow_libs,$(PART_MACROS))" \
	    OUT=$(BUILD)/cdec_part openroad -no_init -exit $(ROOT)/flow/lib/timing.tcl > $(BUILD)/cdec_part/timing_$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/cdec_part/timing_$$mode.log; exit 1; }; \
	  cat $(BUILD)/cdec_part/timing_summary_$$mode.txt; \
	done

# The CI gate: fails on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply
part-check: part-place
	-ODB=$(call results,cdec_part)/3_place.odb SDC=$(PART_SDC) LIBS="$(call slow_libs,$(PART_MACROS))" \
	  openroad -no_init -exit $(ROOT)/flow/lib/check.tcl > $(BUILD)/cdec_part/check.log 2>&1
	$(PYTHON_EXE) $(ROOT)/flow/lib/check_log.py $(BUILD)/cdec_part/check.log

part-hold: $(PART_PLACED)
	for approach in delay falling; do \
	  ODB=$(call results,cdec_part)/3_place.odb SDC=$(PART_SDC) LIBS="$(call slow_libs,$(PART_MACROS))" APPROACH=$$approach \
	    openroad -no_init -exit $(ROOT)/flow/lib/hold_study.tcl 2>&1 | grep "^hold_study" || exit 1; \
	done | tee $(BUILD)/cdec_part/hold_study.txt

# Abstract from the placed block, one corner a session, from constraints without the
# driving cells, which write_timing_model would count into every arc
CELL_CORNER_slow := slow_1p08V_125C
CELL_CORNER_fast := fast_1p32V_m40C
CELL_CORNER_typ := typ_1p20V_25C
MACRO_CORNER_slow := slow_1p08V_125C
MACRO_CORNER_fast := fast_1p32V_m55C
MACRO_CORNER_typ := typ_1p20V_25C
corner_libs = $(CELL_LIB)/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib $(foreach m,$(2),$(SRAM)/lib/$(m)_$(MACRO_CORNER_$(1)).lib)

# One view, $(1) corner, $(2) database, $(3) parasitics (none: placement estimate)
define part_view
ODB=$(2) $(if $(3),SPEF=$(3)) SDC=$(BUILD)/cdec_part/views.sdc LIBS="$(call corner_libs,$(1),$(PART_MACROS))" \
  LIBRARY=cdec_part_$(1) LIB=$(call results,cdec_part)/cdec_part_$(1).lib $(if $(filter slow,$(1)),LEF=$(call results,cdec_part)/cdec_part.lef) \
  openroad -no_init -exit $(ROOT)/flow/lib/abstract.tcl > $(BUILD)/cdec_part/abstract_$(1).log 2>&1 \
  || { tail -20 $(BUILD)/cdec_part/abstract_$(1).log; exit 1; }

endef

# The views are written in mbist mode, which is func with mbist_en free, so that they carry its arcs
part_views_sdc = { echo 'set ::SIGNOFF_MODE mbist'; sed '/^ *set_driving_cell/d' $(PART_SDC); } > $(BUILD)/cdec_part/views.sdc

part-abstract: $(PART_PLACED)
	$(part_views_sdc)
	$(foreach corner,slow fast typ,$(call part_view,$(corner),$(PART_PLACED)))
	ls -l $(call results,cdec_part)/cdec_part.lef $(call results,cdec_part)/cdec_part_*.lib

# The same views from the routed block, with its built tree and extracted parasitics
PART_FINAL_ODB := $(call results,cdec_part)/6_final.odb

part-final-views:
	@test -f $(PART_FINAL_ODB) || { echo "part-final-views: no $(PART_FINAL_ODB)"; exit 1; }
	$(part_views_sdc)
	$(foreach corner,slow fast typ,$(call part_view,$(corner),$(PART_FINAL_ODB),$(call results,cdec_part)/6_final.spef))
	ls -l $(call results,cdec_part)/cdec_part.lef $(call results,cdec_part)/cdec_part_*.lib

# Clock tree and global routing of the placed partition, each from the stage before
part-cts: $(PART_PLACED)
	$(call orfs,cdec_part) do-cts

part-grt:
	$(call orfs,cdec_part) do-grt

part-route:
	$(call orfs,cdec_part) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO on the routed block, written as the flow's 6_1_fill.odb
PART_FILL_CELLS := $(shell sed -n 's/^export FILL_CELLS = //p' $(ROOT)/flow/cdec_part/config.mk)

part-eco:
	ODB=$(call results,cdec_part)/5_route.odb SPEF=$(call results,cdec_part)/eco_before.spef \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  openroad -no_init -exit $(ROOT)/flow/lib/extract.tcl > $(BUILD)/cdec_part/eco_extract.log 2>&1 \
	  || { tail -20 $(BUILD)/cdec_part/eco_extract.log; exit 1; }
	THREADS=8 HOLD_MARGIN=$(PART_HOLD_MARGIN) RESULTS=$(call results,cdec_part) REPORTS=$(call reports,cdec_part) \
	  SLOW_LIBS="$(call corner_libs,slow,$(PART_MACROS))" FAST_LIBS="$(call corner_libs,fast,$(PART_MACROS))" \
	  FILL_CELLS="$(PART_FILL_CELLS)" $(if $(PART_DRIVE_LIMITS),DRIVE_LIMITS="$(PART_DRIVE_LIMITS)") \
	  openroad -no_init -exit $(ROOT)/flow/cdec_part/eco.tcl > $(BUILD)/cdec_part/eco.log 2>&1 \
	  || { tail -20 $(BUILD)/cdec_part/eco.log; exit 1; }
	grep "^eco:\|ANT-000" $(BUILD)/cdec_part/eco.log

# Shorts to a supply strap that the detailed route left, mended on the routed and filled database before the
# ECO (nothing to do without one), so that the ECO's hold repair comes last
part-short-repair:
	THREADS=8 SLOW_LIBS="$(call corner_libs,slow,$(PART_MACROS))" FAST_LIBS="$(call corner_libs,fast,$(PART_MACROS))" \
	  SDC=$(PART_SDC) ODB=$(call results,cdec_part)/5_3_fillcell.odb \
	  DRC_REPORT=$(call reports,cdec_part)/5_route_drc.rpt REPORTS=$(call reports,cdec_part) \
	  OUT_ODB=$(call results,cdec_part)/5_route.odb MACRO_KEEPOUT=4.0 FILL_CELLS="$(PART_FILL_CELLS)" \
	  openroad -no_init -exit $(ROOT)/flow/lib/short_repair.tcl > $(BUILD)/cdec_part/short_repair.log 2>&1 \
	  || { tail -20 $(BUILD)/cdec_part/short_repair.log; exit 1; }
	grep "^short repair:" $(BUILD)/cdec_part/short_repair.log

# Last hold endpoints of an ECO'd database, by delay cells at their load pins (flow/lib/hold_eco.tcl),
# in up to three rounds. Each round extracts the database in a session of its own, scales the
# capacitance by 1.12 at the slow corner and 0.88 at the fast one as sign-off's extraction rules
# are used, and times every mode in a session of its own (flow/lib/hold_scan.tcl). An endpoint
# under HOLD_ECO_MARGIN is mended towards HOLD_ECO_TARGET. $(1) block, $(2) slow libraries,
# $(3) fast libraries, $(4) SDC, $(5) clock nets routed afresh, $(6) 1 where non-default-rule
# nets are routed afresh too, $(7) fill cells
HOLD_ECO_MARGIN ?= 0.015
HOLD_ECO_TARGET ?= 0.035
HOLD_ECO_MODES := func mbist shift capture
define hold_eco
set -e; dir=$(BUILD)/$(1)/hold_eco; mkdir -p $$dir; odb=$(call results,$(1))/6_1_fill.odb; \
for round in 1 2 3 4; do \
  ODB=$$odb SPEF=$$dir/nominal.spef RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
    openroad -no_init -exit $(ROOT)/flow/lib/extract.tcl > $$dir/extract_$$round.log 2>&1 \
    || { tail -20 $$dir/extract_$$round.log; exit 1; }; \
  grep -q "^\*C_UNIT 1 PF" $$dir/nominal.spef || { echo "hold eco: unexpected C_UNIT in $$dir/nominal.spef"; exit 1; }; \
  sed 's/^\*C_UNIT 1 PF/*C_UNIT 1.12 PF/' $$dir/nominal.spef > $$dir/slow.spef; \
  sed 's/^\*C_UNIT 1 PF/*C_UNIT 0.88 PF/' $$dir/nominal.spef > $$dir/fast.spef; \
  for corner in fast slow; do \
    for mode in $(HOLD_ECO_MODES); do \
      THREADS=2 MODE=$$mode CORNER=$$corner ODB=$$odb SDC=$(4) SPEF=$$dir/$$corner.spef \
        LIBS="$$(if [ $$corner = slow ]; then echo '$(2)'; else echo '$(3)'; fi)" MARGIN=$(HOLD_ECO_MARGIN) \
        SETUP_FOR=$$dir/fast_$$round.tsv OUT=$$dir/scan_$${round}_$${mode}_$$corner.tsv \
        openroad -no_init -exit $(ROOT)/flow/lib/hold_scan.tcl > $$dir/scan_$${round}_$${mode}_$$corner.log 2>&1 & \
    done; \
    for mode in $(HOLD_ECO_MODES); do wait -n || { echo "hold eco: a scan failed, see $$dir"; exit 1; }; done; \
    for mode in $(HOLD_ECO_MODES); do log=$$dir/scan_$${round}_$${mode}_$$corner.log; \
      grep "^hold scan:" $$log || { tail -20 $$log; exit 1; }; done; \
    cat $$dir/scan_$${round}_*_$$corner.tsv > $$dir/$${corner}_$$round.tsv; \
  done; \
  cat $$dir/fast_$$round.tsv $$dir/slow_$$round.tsv > $$dir/endpoints_$$round.tsv; \
  if ! grep -q "^hold" $$dir/endpoints_$$round.tsv; then echo "hold eco: round $$round, no endpoint under $(HOLD_ECO_MARGIN) ns"; break; fi; \
  if [ $$round = 4 ]; then echo "hold eco: endpoints left after three rounds"; break; fi; \
  THREADS=8 ODB=$$odb OUT_ODB=$$odb ENDPOINTS=$$dir/endpoints_$$round.tsv PREFIX=hold_eco TARGET=$(HOLD_ECO_TARGET) \
    SETUP_MARGIN=0.15 SLOW_LIBS="$(2)" CLOCK_NETS="$(5)" NDR_NETS=$(6) FILL_CELLS="$(7)" REPORTS=$(call reports,$(1)) \
    openroad -no_init -exit $(ROOT)/flow/lib/hold_eco.tcl > $$dir/eco_$$round.log 2>&1 \
    || { tail -20 $$dir/eco_$$round.log; exit 1; }; \
  grep "^hold eco:" $$dir/eco_$$round.log; \
  grep -q "^hold eco: written" $$dir/eco_$$round.log || break; \
done
endef

part-hold-eco:
	@$(call hold_eco,cdec_part,$(call corner_libs,slow,$(PART_MACROS)),$(call corner_libs,fast,$(PART_MACROS)),$(PART_SDC),clk ring_clk,0,$(PART_FILL_CELLS))

# Final database, netlist, extracted parasitics and GDS, from the ECO's database
part-final:
	$(call orfs,cdec_part) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

part-cts-timing:
	mkdir -p $(BUILD)/cdec_part/cts
	for mode in func mbist shift; do \
	  SIGNOFF_MODE=$$mode CLOCK_TREE_BUILT=1 ODB=$(call results,cdec_part)/4_cts.odb SDC=$(PART_SDC) \
	    LIBS="$(call slow_libs,$(PART_MACROS))" OUT=$(BUILD)/cdec_part/cts \
	    openroad -no_init -exit $(ROOT)/flow/lib/timing.tcl > $(BUILD)/cdec_part/cts/timing_$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/cdec_part/cts/timing_$$mode.log; exit 1; }; \
	  cat $(BUILD)/cdec_part/cts/timing_summary_$$mode.txt; \
	done

# Routed timing from the final database's extracted parasitics, $(1) corner
define part_final_timing
for mode in func mbist shift; do \
  SIGNOFF_MODE=$$mode CLOCK_TREE_BUILT=1 ODB=$(PART_FINAL_ODB) SPEF=$(call results,cdec_part)/6_final.spef SDC=$(PART_SDC) \
    LIBS="$(call corner_libs,$(1),$(PART_MACROS))" OUT=$(BUILD)/cdec_part/final/$(1) \
    openroad -no_init -exit $(ROOT)/flow/lib/timing.tcl > $(BUILD)/cdec_part/final/$(1)/timing_$$mode.log 2>&1 \
    || { tail -20 $(BUILD)/cdec_part/final/$(1)/timing_$$mode.log; exit 1; }; \
  echo "corner $(1)"; cat $(BUILD)/cdec_part/final/$(1)/timing_summary_$$mode.txt; \
done

endef

part-final-timing:
	mkdir -p $(BUILD)/cdec_part/final/slow $(BUILD)/cdec_part/final/fast
	$(foreach corner,slow fast,$(call part_final_timing,$(corner)))

clean-part:
	rm -rf $(BUILD)/cdec_part

# Top
TOP_NETLIST := $(BUILD)/cdec_top/synth/cdec_top.v
PART_VIEWS := $(call results,cdec_part)
export TOP_NETLIST PART_VIEWS

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(ROOT)/flow/synth/synth.tcl $(RTL_DEPS)
	$(call synthesize,cdec_top,$(PART_MACROS),cdec_part)

top-floorplan: $(TOP_NETLIST) $(TOP_SDC)
	$(call orfs,cdec_top) floorplan

top-place: top-floorplan
	$(call orfs,cdec_top) place

TOP_PLACED := $(call results,cdec_top)/3_place.odb
$(TOP_PLACED):
	$(MAKE) top-place

top-picture: $(TOP_PLACED)
	$(call picture,cdec_top,$(call results,cdec_top)/3_place.odb,$(BUILD)/cdec_top/place.png,$(SRAM)/lef/$(TOP_MACROS).lef $(PART_VIEWS)/cdec_part.lef)

top-final-picture:
	$(call picture,cdec_top,$(call results,cdec_top)/6_final.odb,$(BUILD)/cdec_top/final.png,$(SRAM)/lef/$(TOP_MACROS).lef $(PART_VIEWS)/cdec_part.lef)

top-timing: $(TOP_PLACED)
	for mode in func mbist shift; do \
	  SIGNOFF_MODE=$$mode ODB=$(call results,cdec_top)/3_place.odb SDC=$(TOP_SDC) \
	    LIBS="$(call slow_libs,$(TOP_MACROS)) $(PART_VIEWS)/cdec_part_slow.lib" \
	    OUT=$(BUILD)/cdec_top openroad -no_init -exit $(ROOT)/flow/lib/timing.tcl > $(BUILD)/cdec_top/timing_$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/cdec_top/timing_$$mode.log; exit 1; }; \
	  cat $(BUILD)/cdec_top/timing_summary_$$mode.txt; \
	done

top-check: top-place
	-ODB=$(call results,cdec_top)/3_place.odb SDC=$(TOP_SDC) LIBS="$(call slow_libs,$(TOP_MACROS)) $(PART_VIEWS)/cdec_part_slow.lib" \
	  openroad -no_init -exit $(ROOT)/flow/lib/check.tcl > $(BUILD)/cdec_top/check.log 2>&1
	$(PYTHON_EXE) $(ROOT)/flow/lib/check_log.py $(BUILD)/cdec_top/check.log

# Clock tree and global routing of the placed top, each from the stage before
top-cts: $(TOP_PLACED)
	$(call orfs,cdec_top) do-cts

top-grt:
	$(call orfs,cdec_top) do-grt

top-route:
	$(call orfs,cdec_top) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, netlist, extracted parasitics and GDS. TOP_FILL is do-6_1_fill from the
# routed database, or empty where the ECO has written 6_1_fill.odb.
TOP_FILL ?= do-6_1_fill
top-final:
	$(call orfs,cdec_top) $(TOP_FILL) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Routed timing of the top at both corners in every mode, $(1) database, $(2) parasitics, $(3) folder
define top_routed_timing
mkdir -p $(3)/slow $(3)/fast
for corner in slow fast; do for mode in func mbist shift; do \
  SIGNOFF_MODE=$$mode CLOCK_TREE_BUILT=1 ODB=$(1) SPEF=$(2) SDC=$(TOP_SDC) OUT=$(3)/$$corner \
    LIBS="$$(if [ $$corner = slow ]; then echo '$(call corner_libs,slow,$(TOP_MACROS)) $(PART_VIEWS)/cdec_part_slow.lib'; \
      else echo '$(call corner_libs,fast,$(TOP_MACROS)) $(PART_VIEWS)/cdec_part_fast.lib'; fi)" \
    openroad -no_init -exit $(ROOT)/flow/lib/timing.tcl > $(3)/$$corner/timing_$$mode.log 2>&1 \
    || { tail -20 $(3)/$$corner/timing_$$mode.log; exit 1; }; \
  echo "corner $$corner"; cat $(3)/$$corner/timing_summary_$$mode.txt; \
done; done
endef

# The routed database's parasitics, which the ECO reads too
top-route-timing:
	ODB=$(call results,cdec_top)/5_route.odb SPEF=$(call results,cdec_top)/eco_before.spef \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  openroad -no_init -exit $(ROOT)/flow/lib/extract.tcl > $(BUILD)/cdec_top/eco_extract.log 2>&1 \
	  || { tail -20 $(BUILD)/cdec_top/eco_extract.log; exit 1; }
	$(call top_routed_timing,$(call results,cdec_top)/5_route.odb,$(call results,cdec_top)/eco_before.spef,$(BUILD)/cdec_top/routed)

# ECO on the routed top, written as the flow's 6_1_fill.odb; top-route-timing writes its parasitics.
# The hold margin covers most of the final extraction's move from the ECO's own figures, once
# the clock trunks and split clock nets are routed again (up to 0.15 ns). A margin of 0.25 ns
# took over 2,300 hold buffers and stopped at the line buffers' address inputs. Scan inputs into
# the partitions, which moved from 0.15 to 0.002 ns, get delay cells up to SCAN_HOLD_MARGIN in
# shift. A second round from the ECO's output did not route.
TOP_FILL_CELLS := $(shell sed -n 's/^export FILL_CELLS = //p' $(ROOT)/flow/cdec_top/config.mk)

top-eco:
	@test -f $(call results,cdec_top)/eco_before.spef || { echo "top-eco: run top-route-timing first"; exit 1; }
	THREADS=8 RESULTS=$(call results,cdec_top) REPORTS=$(call reports,cdec_top) HOLD_MARGIN=0.15 SCAN_HOLD_MARGIN=0.35 \
	  ECO_ODB=$(call results,cdec_top)/5_route.odb ECO_SPEF=$(call results,cdec_top)/eco_before.spef \
	  ECO_STEPS="clock balance" \
	  SLOW_LIBS="$(call corner_libs,slow,$(TOP_MACROS)) $(PART_VIEWS)/cdec_part_slow.lib" \
	  FAST_LIBS="$(call corner_libs,fast,$(TOP_MACROS)) $(PART_VIEWS)/cdec_part_fast.lib" \
	  FILL_CELLS="$(TOP_FILL_CELLS)" \
	  openroad -no_init -exit $(ROOT)/flow/cdec_top/eco.tcl > $(BUILD)/cdec_top/eco.log 2>&1 \
	  || { tail -20 $(BUILD)/cdec_top/eco.log; exit 1; }
	grep "^eco:\|ANT-000\|^worst slack" $(BUILD)/cdec_top/eco.log

top-hold-eco:
	@$(call hold_eco,cdec_top,$(call corner_libs,slow,$(TOP_MACROS)) $(PART_VIEWS)/cdec_part_slow.lib,$(call corner_libs,fast,$(TOP_MACROS)) $(PART_VIEWS)/cdec_part_fast.lib,$(TOP_SDC),clk ring_clk,1,$(TOP_FILL_CELLS))

# The top's own views for the chip, one corner a session, from constraints without the driving cells
TOP_VIEWS := $(BUILD)/cdec_top/views
define top_view
ODB=$(call results,cdec_top)/6_final.odb SPEF=$(call results,cdec_top)/6_final.spef SDC=$(TOP_VIEWS)/views.sdc \
  LIBS="$(call corner_libs,$(1),$(TOP_MACROS)) $(PART_VIEWS)/cdec_part_$(1).lib" \
  LIBRARY=cdec_top_$(1) LIB=$(TOP_VIEWS)/cdec_top_$(1).lib $(if $(filter slow,$(1)),LEF=$(TOP_VIEWS)/cdec_top.lef) \
  openroad -no_init -exit $(ROOT)/flow/lib/abstract.tcl > $(TOP_VIEWS)/abstract_$(1).log 2>&1 \
  || { tail -20 $(TOP_VIEWS)/abstract_$(1).log; exit 1; }

endef

top-final-views:
	mkdir -p $(TOP_VIEWS)
	sed '/^ *set_driving_cell/d' $(TOP_SDC) > $(TOP_VIEWS)/views.sdc
	$(foreach corner,slow fast typ,$(call top_view,$(corner)))
	ls -l $(TOP_VIEWS)/cdec_top.lef $(TOP_VIEWS)/cdec_top_*.lib

top-final-timing:
	$(call top_routed_timing,$(call results,cdec_top)/6_final.odb,$(call results,cdec_top)/6_final.spef,$(BUILD)/cdec_top/final)

top-cts-timing:
	mkdir -p $(BUILD)/cdec_top/cts
	for mode in func mbist shift; do \
	  SIGNOFF_MODE=$$mode CLOCK_TREE_BUILT=1 ODB=$(call results,cdec_top)/4_cts.odb SDC=$(TOP_SDC) \
	    LIBS="$(call slow_libs,$(TOP_MACROS)) $(PART_VIEWS)/cdec_part_slow.lib" OUT=$(BUILD)/cdec_top/cts \
	    openroad -no_init -exit $(ROOT)/flow/lib/timing.tcl > $(BUILD)/cdec_top/cts/timing_$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/cdec_top/cts/timing_$$mode.log; exit 1; }; \
	  cat $(BUILD)/cdec_top/cts/timing_summary_$$mode.txt; \
	done

clean-top:
	rm -rf $(BUILD)/cdec_top

include $(ROOT)/mk/ci.mk
include $(ROOT)/mk/checks.mk
include $(ROOT)/mk/physical.mk
include $(ROOT)/mk/handoff.mk
include $(ROOT)/mk/eco.mk
include $(ROOT)/mk/spares.mk
include $(ROOT)/mk/drill.mk
include $(ROOT)/mk/signoff.mk
include $(ROOT)/mk/power.mk
include $(ROOT)/mk/g160.mk
