# Metal-only ECO drill, outside make signoff: release 1.1's change carried into the drill start on
# its spare cells, with every instance, fill and decap in place

DRILL_VARIANT ?= drill
DRILL_RESULTS := $(DRILL)/results/ihp-sg13g2/cdec_part/$(DRILL_VARIANT)
DRILL_REPORTS := $(DRILL)/reports/ihp-sg13g2/cdec_part/$(DRILL_VARIANT)
DRILL_LOGS := $(DRILL)/logs/ihp-sg13g2/cdec_part/$(DRILL_VARIANT)
orfs_drill = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(DRILL) FLOW_VARIANT=$(DRILL_VARIANT) \
	DESIGN_CONFIG=$(ROOT)/flow/cdec_part/config.mk
DRILL_MODES ?= func mbist shift capture
DRILL_THREADS ?= 8
DRILL_ROUNDS ?= 3

# A pin below the hold margin gets a spare in front of it: a delay cell where every mode leaves it
# the setup room, else a buffer. The margin covers the step from the drill's extraction to
# sign-off's minimum RC, which read the fast corner's hold 8 ps lower.
DRILL_HOLD_MARGIN ?= 0.02
DRILL_SETUP_ROOM ?= 1.0

DRILL_PATCH := $(DRILL)/patch.tcl
DRILL_SLOW_LIBS := $(call corner_libs,slow,$(PART_MACROS))
DRILL_FAST_LIBS := $(call corner_libs,fast,$(PART_MACROS))
DRILL_RCX := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

.PHONY: part-drill part-drill-final signoff-drill

# The patch of release 1.1, the metal edits, then rounds of extraction, timing of every mode and
# hold repair from spares until no pin misses the margin
part-drill: $(ECO_PART_NETLIST)
	@test -f $(DRILL_START) || { echo "part-drill: no $(DRILL_START), run make part-drill-start"; exit 1; }
	mkdir -p $(DRILL_RESULTS) $(DRILL_REPORTS) $(DRILL_LOGS)
	rm -f $(DRILL_RESULTS)/metal.odb $(DRILL_RESULTS)/repair_*.odb $(DRILL_RESULTS)/6_1_fill.odb
	python3 $(ROOT)/flow/eco/cone.py $(ECO_PART_NETLIST) $(ROOT)/flow/eco/cdec_part.targets $(DRILL_PATCH) \
	  $(SLOW_CELLS) $(foreach m,$(PART_MACROS),$(SRAM)/lib/$(m)_slow_1p08V_125C.lib)
	THREADS=$(DRILL_THREADS) START_ODB=$(DRILL_START) PATCH=$(DRILL_PATCH) OUT_ODB=$(DRILL_RESULTS)/metal.odb \
	  REPORTS=$(DRILL_REPORTS) openroad -no_init -exit $(ROOT)/flow/eco/metal.tcl > $(DRILL_LOGS)/metal.log 2>&1 \
	  || { tail -20 $(DRILL_LOGS)/metal.log; exit 1; }
	grep "^eco:" $(DRILL_LOGS)/metal.log | cut -c1-300
	odb=$(DRILL_RESULTS)/metal.odb; \
	for round in $$(seq 1 $$(($(DRILL_ROUNDS) + 1))); do \
	  spef=$(DRILL_RESULTS)/round_$$round.spef; \
	  ODB=$$odb SPEF=$$spef RCX_RULES=$(DRILL_RCX) openroad -no_init -exit $(ROOT)/flow/lib/extract.tcl \
	    > $(DRILL_LOGS)/extract_$$round.log 2>&1 || { tail -20 $(DRILL_LOGS)/extract_$$round.log; exit 1; }; \
	  jobs=""; timing=""; \
	  for mode in $(DRILL_MODES); do \
	    out=$(DRILL_REPORTS)/timing_$${round}_$$mode.txt; timing="$$timing $$out"; \
	    THREADS=2 MODE=$$mode ODB=$$odb SPEF=$$spef SDC=$(PART_SDC) OUT=$$out \
	      SLOW_LIBS="$(DRILL_SLOW_LIBS)" FAST_LIBS="$(DRILL_FAST_LIBS)" \
	      HOLD_MARGIN=$(DRILL_HOLD_MARGIN) SETUP_ROOM=$(DRILL_SETUP_ROOM) \
	      openroad -no_init -exit $(ROOT)/flow/eco/metal_timing.tcl > $(DRILL_LOGS)/timing_$${round}_$$mode.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	  done; \
	  for job in $$jobs; do wait $$job || { echo "part-drill: timing of round $$round failed"; exit 1; }; done; \
	  THREADS=$(DRILL_THREADS) ROUND=$$round ROUNDS=$(DRILL_ROUNDS) ODB=$$odb TIMING="$$timing" \
	    START_ODB=$(DRILL_START) OUT_ODB=$(DRILL_RESULTS)/repair_$$round.odb REPORTS=$(DRILL_REPORTS) \
	    HOLD_MARGIN=$(DRILL_HOLD_MARGIN) SETUP_ROOM=$(DRILL_SETUP_ROOM) \
	    openroad -no_init -exit $(ROOT)/flow/eco/metal_repair.tcl > $(DRILL_LOGS)/repair_$$round.log 2>&1 \
	    || { tail -20 $(DRILL_LOGS)/repair_$$round.log; exit 1; }; \
	  grep "^eco:" $(DRILL_LOGS)/repair_$$round.log | cut -c1-300; \
	  test -f $(DRILL_RESULTS)/repair_$$round.odb || break; \
	  odb=$(DRILL_RESULTS)/repair_$$round.odb; \
	done; \
	cp $$odb $(DRILL_RESULTS)/6_1_fill.odb
	cp $(dir $(DRILL_START))5_route.sdc $(dir $(DRILL_START))6_1_fill.sdc $(DRILL_RESULTS)/

# Final database, netlist, extracted parasitics and GDS of the drill
part-drill-final:
	$(orfs_drill) do-6_final.sdc do-6_report do-gds

signoff-drill:
	signoff run signoff/cdec_part_drill.toml --out $(ROOT)/build/signoff/cdec_part_drill -j 4 $(SIGNOFF_FLAGS)
