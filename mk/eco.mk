# Release 1.1, a functional ECO on the release 1.0 layouts of both levels

ECO := $(ROOT)/build/eco
ECO_RTL := $(ECO)/rtl
ECO_PATCHES := $(ROOT)/eco/late_error.patch $(ROOT)/eco/reset_mend.patch
ECO_RTL_FILES = $(ECO_RTL)/cdec_pkg.sv $(filter-out $(ECO_RTL)/cdec_pkg.sv,$(wildcard $(ECO_RTL)/*.sv))

.PHONY: eco-rtl

# The released RTL, patched in a copy
eco-rtl: $(ECO_RTL)/.patched

$(ECO_RTL)/.patched: $(wildcard $(ROOT)/rtl/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO)
	cp -r $(ROOT)/rtl $(ECO_RTL)
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO) -p1 < $$patch || exit 1; done
	touch $@

# Both levels synthesized from the patched RTL by the release's own script; equiv compares the final
# netlists with these
ECO_PART_NETLIST := $(ECO)/cdec_part/synth/cdec_part.v
ECO_TOP_NETLIST := $(ECO)/cdec_top/synth/cdec_top.v

.PHONY: eco-synth
eco-synth: $(ECO_PART_NETLIST) $(ECO_TOP_NETLIST)

# $(1) block, $(2) macros, $(3) blackboxes
define eco_synthesize
	mkdir -p $(@D)
	SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_PERIOD_PS=7143 SYNTH_MACROS="$(2)" SYNTH_BLACKBOXES="$(3)" \
	  SYNTH_FILES="$(ECO_RTL_FILES)" yosys -c $(ROOT)/flow/synth/synth.tcl > $(@D)/yosys.log 2>&1 \
	  || { tail -20 $(@D)/yosys.log; exit 1; }
	$(PYTHON_EXE) $(ROOT)/flow/lib/cells.py synth $(@D) | tee $(@D)/cells.txt
endef

$(ECO_PART_NETLIST): $(ECO_RTL)/.patched $(ROOT)/flow/synth/synth.tcl
	$(call eco_synthesize,cdec_part,$(PART_MACROS),)

$(ECO_TOP_NETLIST): $(ECO_RTL)/.patched $(ROOT)/flow/synth/synth.tcl
	$(call eco_synthesize,cdec_top,$(PART_MACROS),cdec_part)

# ECO stages of one level, each from the database of the stage before. $(1) is the block.
eco_results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/eco
eco_reports = $(BUILD)/$(1)/reports/ihp-sg13g2/$(1)/eco
orfs_eco = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(BUILD)/$(1) FLOW_VARIANT=eco \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk
ECO_MODES ?= func mbist shift capture
ECO_THREADS ?= 8

# $(1) block, $(2) netlist, $(3) Liberty files that give pin directions
define eco_patch
	mkdir -p $(ECO)/$(1)
	python3 $(ROOT)/flow/eco/cone.py $(2) $(ROOT)/flow/eco/$(1).targets $(ECO)/$(1)/patch.tcl \
	  $(SLOW_CELLS) $(foreach m,$(PART_MACROS),$(SRAM)/lib/$(m)_slow_1p08V_125C.lib) $(3)
endef

# $(1) block, $(2) SDC, $(3) slow and $(4) fast Liberty files, $(5) hold margin
define eco_run
	mkdir -p $(call eco_results,$(1)) $(call eco_reports,$(1))
	THREADS=$(ECO_THREADS) START_ODB=$(call results,$(1))/6_final.odb PATCH=$(ECO)/$(1)/patch.tcl \
	  OUT_ODB=$(call eco_results,$(1))/eco_functional.odb REPORTS=$(call eco_reports,$(1)) \
	  FILL_CELLS="$(shell sed -n 's/^export FILL_CELLS = //p' $(ROOT)/flow/$(1)/config.mk)" \
	  openroad -no_init -exit $(ROOT)/flow/eco/functional.tcl > $(ECO)/$(1)/functional.log 2>&1 \
	  || { tail -20 $(ECO)/$(1)/functional.log; exit 1; }
	grep "^eco:" $(ECO)/$(1)/functional.log
	ODB=$(call eco_results,$(1))/eco_functional.odb SPEF=$(call eco_results,$(1))/eco_functional.spef \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  openroad -no_init -exit $(ROOT)/flow/lib/extract.tcl > $(ECO)/$(1)/extract.log 2>&1 \
	  || { tail -20 $(ECO)/$(1)/extract.log; exit 1; }
	THREADS=$(ECO_THREADS) ECO_ODB=$(call eco_results,$(1))/eco_functional.odb \
	  ECO_SPEF=$(call eco_results,$(1))/eco_functional.spef SDC=$(2) MODES="$(ECO_MODES)" \
	  SLOW_LIBS="$(3)" FAST_LIBS="$(4)" SETUP_MARGIN=0.05 HOLD_MARGIN=$(5) \
	  OUT_ODB=$(call eco_results,$(1))/6_1_fill.odb REPORTS=$(call eco_reports,$(1)) \
	  FILL_CELLS="$(shell sed -n 's/^export FILL_CELLS = //p' $(ROOT)/flow/$(1)/config.mk)" \
	  openroad -no_init -exit $(ROOT)/flow/eco/repair.tcl > $(ECO)/$(1)/repair.log 2>&1 \
	  || { tail -20 $(ECO)/$(1)/repair.log; exit 1; }
	grep "^eco:" $(ECO)/$(1)/repair.log
	cp $(call results,$(1))/5_route.sdc $(call eco_results,$(1))/5_route.sdc
	cp $(call results,$(1))/6_1_fill.sdc $(call eco_results,$(1))/6_1_fill.sdc
endef

.PHONY: part-eco-functional part-eco-final part-eco-views top-eco-functional top-eco-final top-eco-views

ECO_PART_RESULTS := $(call eco_results,cdec_part)
ECO_TOP_RESULTS := $(call eco_results,cdec_top)

# Partition: from release 1.0's final database to its own final database, GDS and views
part-eco-functional: $(ECO_PART_NETLIST)
	@test -f $(call results,cdec_part)/6_final.odb || { echo "part-eco-functional: no release database"; exit 1; }
	$(call eco_patch,cdec_part,$(ECO_PART_NETLIST),)
	$(call eco_run,cdec_part,$(PART_SDC),$(call corner_libs,slow,$(PART_MACROS)),$(call corner_libs,fast,$(PART_MACROS)),0.05)

part-eco-final:
	$(call orfs_eco,cdec_part) do-6_final.sdc do-6_report do-gds

part-eco-views:
	$(part_views_sdc)
	$(foreach corner,slow fast typ,$(call eco_part_view,$(corner)))
	ls -l $(ECO_PART_RESULTS)/cdec_part.lef $(ECO_PART_RESULTS)/cdec_part_*.lib

define eco_part_view
ODB=$(ECO_PART_RESULTS)/6_final.odb SPEF=$(ECO_PART_RESULTS)/6_final.spef SDC=$(BUILD)/cdec_part/views.sdc \
  LIBS="$(call corner_libs,$(1),$(PART_MACROS))" LIBRARY=cdec_part_$(1) LIB=$(ECO_PART_RESULTS)/cdec_part_$(1).lib \
  $(if $(filter slow,$(1)),LEF=$(ECO_PART_RESULTS)/cdec_part.lef) \
  openroad -no_init -exit $(ROOT)/flow/lib/abstract.tcl > $(ECO)/cdec_part/abstract_$(1).log 2>&1 \
  || { tail -20 $(ECO)/cdec_part/abstract_$(1).log; exit 1; }

endef

# Top: the same from release 1.0's top, timed against the changed partition's views
top-eco-functional: $(ECO_TOP_NETLIST)
	@test -f $(call results,cdec_top)/6_final.odb || { echo "top-eco-functional: no release database"; exit 1; }
	@test -f $(ECO_PART_RESULTS)/cdec_part_slow.lib || { echo "top-eco-functional: run part-eco-views first"; exit 1; }
	$(call eco_patch,cdec_top,$(ECO_TOP_NETLIST),$(ECO_PART_RESULTS)/cdec_part_slow.lib)
	$(call eco_run,cdec_top,$(TOP_SDC),$(call corner_libs,slow,$(TOP_MACROS)) $(ECO_PART_RESULTS)/cdec_part_slow.lib,$(call corner_libs,fast,$(TOP_MACROS)) $(ECO_PART_RESULTS)/cdec_part_fast.lib,0.1)

top-eco-final:
	$(call orfs_eco,cdec_top) PART_VIEWS=$(ECO_PART_RESULTS) do-6_final.sdc do-6_report do-gds

# The top's own views for the chip, one corner a session, in the place of release 1.0's
define eco_top_view
ODB=$(ECO_TOP_RESULTS)/6_final.odb SPEF=$(ECO_TOP_RESULTS)/6_final.spef SDC=$(TOP_VIEWS)/views.sdc \
  LIBS="$(call corner_libs,$(1),$(TOP_MACROS)) $(ECO_PART_RESULTS)/cdec_part_$(1).lib" \
  LIBRARY=cdec_top_$(1) LIB=$(TOP_VIEWS)/cdec_top_$(1).lib $(if $(filter slow,$(1)),LEF=$(TOP_VIEWS)/cdec_top.lef) \
  openroad -no_init -exit $(ROOT)/flow/lib/abstract.tcl > $(TOP_VIEWS)/abstract_$(1).log 2>&1 \
  || { tail -20 $(TOP_VIEWS)/abstract_$(1).log; exit 1; }

endef

top-eco-views:
	mkdir -p $(TOP_VIEWS)
	sed '/^ *set_driving_cell/d' $(TOP_SDC) > $(TOP_VIEWS)/views.sdc
	$(foreach corner,slow fast typ,$(call eco_top_view,$(corner)))
	ls -l $(TOP_VIEWS)/cdec_top.lef $(TOP_VIEWS)/cdec_top_*.lib

# Picture of the top after the ECO
.PHONY: top-eco-picture
top-eco-picture:
	$(call picture,cdec_top,$(ECO_TOP_RESULTS)/6_final.odb,$(BUILD)/cdec_top/final_eco.png,$(SRAM)/lef/$(TOP_MACROS).lef $(ECO_PART_RESULTS)/cdec_part.lef)
