# Both levels rebuilt from the sources, signed off, checked and handed off (hours, outside CI)

SIGNOFF_OUT := $(ROOT)/build/signoff
SIGNOFF_JOBS ?= 4
PART_SIGNED := $(SIGNOFF_OUT)/cdec_part
TOP_SIGNED := $(SIGNOFF_OUT)/cdec_top

.PHONY: signoff signoff-part-build signoff-top-build signoff-part signoff-top signoff-checks signoff-physical

# The partition must build, since the top and every check read it. Its sign-off runs while the
# top builds, and the top's waits for it. After that every step runs even when an earlier one
# failed, and the target fails at the end. SIGNOFF_FLAGS goes to both sign-off runs (--record).
SIGNOFF_FLAGS ?=

signoff:
	@$(MAKE) --no-print-directory signoff-part-build || { echo "FAIL signoff: cdec_part did not build"; exit 1; }; \
	failed=""; \
	echo "signoff: signoff-part, beside signoff-top-build"; \
	mkdir -p $(SIGNOFF_OUT); \
	$(MAKE) --no-print-directory signoff-part > $(SIGNOFF_OUT)/signoff-part.log 2>&1 & part=$$!; \
	echo "signoff: signoff-top-build"; \
	$(MAKE) --no-print-directory signoff-top-build || failed="$$failed signoff-top-build"; \
	wait $$part || failed="$$failed signoff-part"; \
	tail -3 $(SIGNOFF_OUT)/signoff-part.log; \
	for step in signoff-top signoff-checks signoff-physical handoff; do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL signoff:$$failed"; exit 1; fi; \
	echo "PASS signoff"

# Partition: RTL to GDS with its ECOs and timing views, which the top is built on, then the spare
# cells and decap on the final database
signoff-part-build: clean-part
	$(MAKE) --no-print-directory eco-rtl
	$(MAKE) --no-print-directory part-place
	$(MAKE) --no-print-directory part-cts
	$(MAKE) --no-print-directory part-grt
	$(MAKE) --no-print-directory part-route
	$(MAKE) --no-print-directory part-eco
	$(MAKE) --no-print-directory part-hold-eco
	$(MAKE) --no-print-directory part-final
	$(MAKE) --no-print-directory part-final-views
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory part-spares
	$(MAKE) --no-print-directory part-spares-final
	$(MAKE) --no-print-directory part-spares-views

# The test cases, generated again for the comparison with the committed ones
signoff-part:
	python3 $(ROOT)/model/gen_cases.py --root $(ROOT)/build/rebuilt
	signoff run signoff/cdec_part.toml --out $(PART_SIGNED) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Top: to GDS on the partition's views with its ECOs, then the spare cells and decap on the final
# database, timed against the partition's final views
signoff-top-build: clean-top
	$(MAKE) --no-print-directory top-place
	$(MAKE) --no-print-directory top-cts
	$(MAKE) --no-print-directory top-grt
	$(MAKE) --no-print-directory top-route
	$(MAKE) --no-print-directory top-route-timing
	$(MAKE) --no-print-directory top-eco
	$(MAKE) --no-print-directory top-hold-eco
	$(MAKE) --no-print-directory top-final TOP_FILL=
	$(MAKE) --no-print-directory top-spares
	$(MAKE) --no-print-directory top-spares-final
	$(MAKE) --no-print-directory top-spares-views

signoff-top:
	signoff run signoff/cdec_top.toml --out $(TOP_SIGNED) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The project's own checks on the final databases and netlists
# The BIST run with an injected fail goes into the hand-off's log too, so it reads the same netlists.
FINAL_CHECK_INPUTS = SCAN_PART_ODB=$(SPARES_PART_RESULTS)/6_final.odb SCAN_TOP_ODB=$(SPARES_TOP_RESULTS)/6_final.odb \
	LATENCY_NETLIST=$(PART_SIGNED)/layout/final.v \
	BIST_TOP_NETLIST=$(TOP_SIGNED)/layout/final.v BIST_PART_NETLIST=$(PART_SIGNED)/layout/final.v

signoff-checks:
	@failed=""; for check in check-all check-bist-netlist-fault check-reset-fault; do \
	  $(MAKE) --no-print-directory $$check $(FINAL_CHECK_INPUTS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL signoff-checks:$$failed"; exit 1; fi

signoff-physical:
	$(MAKE) --no-print-directory check-physical CHECK_STAGE=final
