# Checks of every landing: model, bench and mutants, placement of cdec_part, early sign-off of both levels

PLACED_PART := $(call results,cdec_part)/3_place.odb
CI_OUT := $(ROOT)/build/ci

.PHONY: ci ci-model ci-bench ci-part-flow ci-floorplan ci-early ci-two-lane ci-bench-g160 ci-two-lane-g160 ci-clock-gates-g160

ci: ci-model ci-two-lane ci-bench check-clock-gates check-reset check-reset-fault ci-two-lane-g160 ci-bench-g160 ci-clock-gates-g160 ci-part-flow ci-floorplan ci-early
	@echo "ci: all checks passed"

ci-model:
	python3 -m unittest discover -s tests -p 'test_*.py'
	python3 model/gen_cases.py --check

ci-two-lane: eco-rtl
	RTL_DIR=$(ECO_RTL) tests/two_lane/run.sh

# The 160 MHz grade's RTL, release 1.1's with the grade's patches, at 6.25 ns
ci-two-lane-g160: g160-rtl
	CLK_PERIOD=6.25 BUILD_DIR=$(G160)/two_lane RTL_DIR=$(G160_RTL) tests/two_lane/run.sh

ci-clock-gates-g160:
	$(MAKE) --no-print-directory check-clock-gates GRADE=g160 CHECK_RTL_TARGET=g160-rtl CHECK_RTL=$(G160_RTL) CHECKS_OUT=$(G160)/checks

ci-bench-g160: g160-rtl
	signoff run signoff/cdec_part_g160.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/part_g160_function -j 4
	signoff run signoff/cdec_top_g160.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top_g160_function -j 4

# The bench and its checks read release 1.1's RTL, the released RTL with the ECO's patch
ci-bench: eco-rtl
	signoff run signoff/cdec_part.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/part_function -j 4
	signoff run signoff/cdec_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top_function -j 4

ci-part-flow: part-check

ci-floorplan: part-place
	openroad -python -no_splash -exit checks/floorplan.py cdec_part $(PLACED_PART) flow/cdec_part/config.mk
	openroad -python -no_splash -exit checks/floorplan_faults.py cdec_part $(PLACED_PART) flow/cdec_part/config.mk $(CI_OUT)/floorplan_faults

# The top reads the placed partition's views in the place of the ECO's final ones
ci-early: part-abstract eco-synth
	signoff run signoff/cdec_part.toml --early $(PLACED_PART) --out $(CI_OUT)/part_early -j 4
	signoff run signoff/cdec_top.toml -D part_views=$(call results,cdec_part) --early $(ECO_TOP_NETLIST) \
	  --out $(CI_OUT)/top_early -j 4
