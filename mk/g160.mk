# The 160 MHz grade (release 2.0): release 1.1's RTL with the grade's own changes, rebuilt at 6.25 ns
# into build/g160 by the same flow targets, run with GRADE=g160

G160 := $(ROOT)/build/g160
G160_RTL := $(G160)/rtl
G160_PATCHES := $(ECO_PATCHES) $(sort $(wildcard $(ROOT)/eco/g160/*.patch))
G160_RESULTS = $(G160)/flow/$(1)/results/ihp-sg13g2/$(1)/base
grade = $(MAKE) --no-print-directory GRADE=g160

.PHONY: g160-rtl g160-part-build g160-top-build g160-estimate

# Release 1.1's RTL and the grade's patches, in a copy. Only files whose content changed are written,
# so a patch to the top's RTL does not make the partition synthesize and place again.
g160-rtl: $(G160_RTL)/.patched

$(G160_RTL)/.patched: $(wildcard $(ROOT)/rtl/*.sv) $(G160_PATCHES)
	rm -rf $(G160)/rtl_new
	mkdir -p $(G160)/rtl_new $(G160_RTL)
	cp -r $(ROOT)/rtl $(G160)/rtl_new/rtl
	for patch in $(G160_PATCHES); do patch -s -d $(G160)/rtl_new -p1 < $$patch || exit 1; done
	rsync -rc --delete --exclude .patched $(G160)/rtl_new/rtl/ $(G160_RTL)/
	rm -rf $(G160)/rtl_new
	touch $@

# Partition: RTL to GDS with its ECO and timing views, each view in a session of its own
g160-part-build: g160-rtl
	$(grade) clean-part
	$(grade) part-place
	$(grade) part-cts
	$(grade) part-grt
	$(grade) part-route
	$(grade) part-short-repair
	$(grade) part-eco
	$(grade) part-hold-eco
	$(grade) part-final
	$(grade) part-final-views

# Top: on the grade's partition views, to GDS with its ECO and views
g160-top-build: g160-rtl
	@test -f $(call G160_RESULTS,cdec_part)/cdec_part_slow.lib || { echo "g160-top-build: build the grade's partition first"; exit 1; }
	$(grade) clean-top
	$(grade) top-place
	$(grade) top-cts
	$(grade) top-grt
	$(grade) top-route
	$(grade) top-route-timing
	$(grade) top-eco
	$(grade) top-hold-eco
	$(grade) top-final TOP_FILL=
	$(grade) top-final-views

# Estimate: release 1.2's final databases timed with the grade's constraints (sign-off's timing
# group alone), their paths within 0.5 ns of failing sorted by class, and flat timing at 6.25 ns
G160_ESTIMATE := $(G160)/estimate
R12_PART := build/flow/cdec_part/results/ihp-sg13g2/cdec_part/spares
R12_TOP := build/flow/cdec_top/results/ihp-sg13g2/cdec_top/spares
ESTIMATE_SLOW_LIBS := $(SLOW_CELLS) $(foreach m,$(PART_MACROS),$(SRAM)/lib/$(m)_slow_1p08V_125C.lib)

g160-estimate:
	@test -f $(R12_PART)/6_final.odb -a -f $(R12_TOP)/6_final.odb || { echo "g160-estimate: build release 1.2 first (make signoff)"; exit 1; }
	signoff run signoff/cdec_part_g160.toml --only timing -D results=$(R12_PART) --out $(G160_ESTIMATE)/cdec_part -j 4 || true
	signoff run signoff/cdec_top_g160.toml --only timing -D results=$(R12_TOP) -D part_views=$(R12_PART) \
	  --out $(G160_ESTIMATE)/cdec_top -j 4 || true
	mkdir -p $(G160_ESTIMATE)/classes
	for level in part top; do \
	  CLK_PERIOD=6.25 SIGNOFF_MODE=func ODB=$(G160_ESTIMATE)/cdec_$$level/layout/final.odb \
	    SPEF=$(G160_ESTIMATE)/cdec_$$level/parasitics/slow_1p08V_125C.spef SDC=flow/sdc/cdec_$$level.sdc MARGIN=0.5 \
	    LIBS="$(ESTIMATE_SLOW_LIBS) $$([ $$level = top ] && echo $(R12_PART)/cdec_part_slow.lib)" \
	    OUT=$(G160_ESTIMATE)/classes/$$level openroad -no_init -no_splash -exit flow/lib/path_classes.tcl \
	    > $(G160_ESTIMATE)/classes/$$level.log 2>&1 || { tail -5 $(G160_ESTIMATE)/classes/$$level.log; exit 1; }; \
	  python3 flow/lib/path_classes.py $(G160_ESTIMATE)/classes/$$level --tsv $(G160_ESTIMATE)/classes/$$level.tsv \
	    | tee $(G160_ESTIMATE)/classes/$$level.txt || exit 1; \
	done
	CLK_PERIOD=6.25 python3 checks/physical/flat_timing.py --top-netlist $(G160_ESTIMATE)/cdec_top/layout/final.v \
	  --part-netlist $(G160_ESTIMATE)/cdec_part/layout/final.v --top-parasitics $(G160_ESTIMATE)/cdec_top/parasitics \
	  --part-parasitics $(G160_ESTIMATE)/cdec_part/parasitics --sdc flow/sdc/cdec_top.sdc --part-sdc flow/sdc/cdec_part.sdc \
	  --modes func mbist --corners slow fast --paths 40 --out $(G160_ESTIMATE)/flat | grep "setup\|hold" | grep -v "^ " || true

# Sign-off of the grade: both levels built, the partition signed off beside the top's build, then the
# top, the project's own checks on the final layouts and netlists, and the physical checks. Every step
# after the partition's build runs even when an earlier one failed, and the target fails at the end.
G160_SIGNED := $(G160)/signoff
G160_PART := $(call G160_RESULTS,cdec_part)
G160_TOP := $(call G160_RESULTS,cdec_top)

.PHONY: g160-signoff g160-signoff-part g160-signoff-top g160-checks g160-physical

g160-signoff:
	@$(MAKE) --no-print-directory g160-part-build || { echo "FAIL g160-signoff: cdec_part did not build"; exit 1; }; \
	failed=""; \
	mkdir -p $(G160_SIGNED); \
	$(MAKE) --no-print-directory g160-signoff-part > $(G160_SIGNED)/signoff-part.log 2>&1 & part=$$!; \
	$(MAKE) --no-print-directory g160-top-build || failed="$$failed g160-top-build"; \
	wait $$part || failed="$$failed g160-signoff-part"; \
	tail -3 $(G160_SIGNED)/signoff-part.log; \
	for step in g160-signoff-top g160-checks g160-physical g160-handoff; do \
	  echo "g160-signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL g160-signoff:$$failed"; exit 1; fi; \
	echo "PASS g160-signoff"

g160-signoff-part:
	python3 $(ROOT)/model/gen_cases.py --root $(ROOT)/build/rebuilt
	signoff run signoff/cdec_part_g160.toml --out $(G160_SIGNED)/cdec_part -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

g160-signoff-top:
	signoff run signoff/cdec_top_g160.toml --out $(G160_SIGNED)/cdec_top -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The own checks read the grade's RTL, its synthesized netlists and its final layouts
G160_CHECK_INPUTS = GRADE=g160 CHECKS_OUT=$(G160)/checks CHECK_RTL=$(G160_RTL) CHECK_RTL_TARGET=g160-rtl \
	SCAN_PART_ODB=$(G160_PART)/6_final.odb SCAN_TOP_ODB=$(G160_TOP)/6_final.odb \
	LATENCY_NETLIST=$(G160_SIGNED)/cdec_part/layout/final.v \
	BIST_TOP_NETLIST=$(G160_SIGNED)/cdec_top/layout/final.v BIST_PART_NETLIST=$(G160_SIGNED)/cdec_part/layout/final.v \
	RANDOM_START_TOP_NETLIST=$(G160)/flow/cdec_top/synth/cdec_top.v \
	RANDOM_START_PART_NETLIST=$(G160)/flow/cdec_part/synth/cdec_part.v

g160-checks:
	@failed=""; for check in check-all check-bist-netlist-fault check-reset-fault; do \
	  $(MAKE) --no-print-directory $$check $(G160_CHECK_INPUTS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL g160-checks:$$failed"; exit 1; fi

# GRADE=g160 sets CLK_PERIOD, which the constraints of the flat timing check read
G160_PHYSICAL_INPUTS = GRADE=g160 CHECK_STAGE=final PHYS_OUT=$(G160)/checks_phys \
	PART_RESULTS=$(G160_PART) TOP_RESULTS=$(G160_TOP) \
	PART_SIGNOFF=$(G160_SIGNED)/cdec_part TOP_SIGNOFF=$(G160_SIGNED)/cdec_top

g160-physical:
	$(MAKE) --no-print-directory check-physical $(G160_PHYSICAL_INPUTS)

# Hand-off of the grade, from its final databases and last full sign-off runs, into build/g160/handoff
.PHONY: g160-handoff
g160-handoff:
	$(MAKE) --no-print-directory handoff $(G160_PHYSICAL_INPUTS) HANDOFF=$(G160)/handoff SIGNOFF_SUFFIX=_g160 \
	  CHECKS_OUT=$(G160)/checks
