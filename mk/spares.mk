# Spare cell clusters and decap on the final layouts of both levels

variant_results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(2)
variant_reports = $(BUILD)/$(1)/reports/ihp-sg13g2/$(1)/$(2)
orfs_variant = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(BUILD)/$(1) FLOW_VARIANT=$(2) \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk

# Cluster pitch in x and y (um), and the share of a tile that its logic must cover to get a cluster
PART_SPARES := 170 130 0.15
TOP_SPARES := 340 130 0.08

# Decap first, plain filler only in gaps of fewer than four sites
SPARE_FILL_CELLS := sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
SPARE_THREADS ?= 8

# $(1) block, $(2) start database, $(3) results folder, $(4) reports folder, $(5) cluster plan, $(6) log
define spares_run
	@test -f $(2) || { echo "spares: no start database $(2)"; exit 1; }
	mkdir -p $(3) $(4) $(dir $(6))
	THREADS=$(SPARE_THREADS) START_ODB=$(2) OUT_ODB=$(3)/6_1_fill.odb REPORTS=$(4) \
	  PITCH_X=$(word 1,$(5)) PITCH_Y=$(word 2,$(5)) MIN_LOGIC_SHARE=$(word 3,$(5)) \
	  FILL_CELLS="$(SPARE_FILL_CELLS)" openroad -no_init -exit $(ROOT)/flow/eco/spares.tcl > $(6) 2>&1 \
	  || { tail -20 $(6); exit 1; }
	grep "^spares:" $(6) | grep -v " at .* um, clock "
	cp $(dir $(2))/5_route.sdc $(dir $(2))/6_1_fill.sdc $(3)/
endef

SPARES_PART_RESULTS := $(call variant_results,cdec_part,spares)
SPARES_TOP_RESULTS := $(call variant_results,cdec_top,spares)

.PHONY: part-spares part-spares-final part-spares-views top-spares top-spares-final top-spares-views

part-spares:
	$(call spares_run,cdec_part,$(call results,cdec_part)/6_final.odb,$(SPARES_PART_RESULTS),$(call variant_reports,cdec_part,spares),$(PART_SPARES),$(ECO)/cdec_part/spares.log)

part-spares-final:
	$(call orfs_variant,cdec_part,spares) do-6_final.sdc do-6_report do-gds

define spares_part_view
ODB=$(SPARES_PART_RESULTS)/6_final.odb SPEF=$(SPARES_PART_RESULTS)/6_final.spef SDC=$(BUILD)/cdec_part/views.sdc \
  LIBS="$(call corner_libs,$(1),$(PART_MACROS))" LIBRARY=cdec_part_$(1) LIB=$(SPARES_PART_RESULTS)/cdec_part_$(1).lib \
  $(if $(filter slow,$(1)),LEF=$(SPARES_PART_RESULTS)/cdec_part.lef) \
  openroad -no_init -exit $(ROOT)/flow/lib/abstract.tcl > $(ECO)/cdec_part/spares_abstract_$(1).log 2>&1 \
  || { tail -20 $(ECO)/cdec_part/spares_abstract_$(1).log; exit 1; }

endef

part-spares-views:
	$(part_views_sdc)
	$(foreach corner,slow fast typ,$(call spares_part_view,$(corner)))
	ls -l $(SPARES_PART_RESULTS)/cdec_part.lef $(SPARES_PART_RESULTS)/cdec_part_*.lib

top-spares:
	@test -f $(SPARES_PART_RESULTS)/cdec_part_slow.lib || { echo "top-spares: run part-spares-views first"; exit 1; }
	$(call spares_run,cdec_top,$(call results,cdec_top)/6_final.odb,$(SPARES_TOP_RESULTS),$(call variant_reports,cdec_top,spares),$(TOP_SPARES),$(ECO)/cdec_top/spares.log)

top-spares-final:
	$(call orfs_variant,cdec_top,spares) PART_VIEWS=$(SPARES_PART_RESULTS) do-6_final.sdc do-6_report do-gds

# The top's own views for the chip
define spares_top_view
ODB=$(SPARES_TOP_RESULTS)/6_final.odb SPEF=$(SPARES_TOP_RESULTS)/6_final.spef SDC=$(TOP_VIEWS)/views.sdc \
  LIBS="$(call corner_libs,$(1),$(TOP_MACROS)) $(SPARES_PART_RESULTS)/cdec_part_$(1).lib" \
  LIBRARY=cdec_top_$(1) LIB=$(TOP_VIEWS)/cdec_top_$(1).lib $(if $(filter slow,$(1)),LEF=$(TOP_VIEWS)/cdec_top.lef) \
  openroad -no_init -exit $(ROOT)/flow/lib/abstract.tcl > $(TOP_VIEWS)/abstract_$(1).log 2>&1 \
  || { tail -20 $(TOP_VIEWS)/abstract_$(1).log; exit 1; }

endef

top-spares-views:
	mkdir -p $(TOP_VIEWS)
	sed '/^ *set_driving_cell/d' $(TOP_SDC) > $(TOP_VIEWS)/views.sdc
	$(foreach corner,slow fast typ,$(call spares_top_view,$(corner)))
	ls -l $(TOP_VIEWS)/cdec_top.lef $(TOP_VIEWS)/cdec_top_*.lib

# Picture of the top with its spares
.PHONY: top-spares-picture
top-spares-picture:
	$(call picture,cdec_top,$(SPARES_TOP_RESULTS)/6_final.odb,$(BUILD)/cdec_top/final_spares.png,$(SRAM)/lef/$(TOP_MACROS).lef $(SPARES_PART_RESULTS)/cdec_part.lef)

# Metal-only ECO drill, outside make signoff: release 1.0's partition with the same spares and decap
DRILL := $(ROOT)/build/drill
DRILL_START := $(DRILL)/start/6_1_fill.odb

.PHONY: part-drill-start
part-drill-start:
	$(call spares_run,cdec_part,$(call results,cdec_part)/6_final.odb,$(DRILL)/start,$(DRILL)/start/reports,$(PART_SPARES),$(DRILL)/start/spares.log)

.PHONY: part-spares-picture
part-spares-picture:
	$(call picture,cdec_part,$(SPARES_PART_RESULTS)/6_final.odb,$(BUILD)/cdec_part/final_spares.png,$(foreach m,$(PART_MACROS),$(SRAM)/lef/$(m).lef))
