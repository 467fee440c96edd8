# Checks of every landing: model, bench and mutants, placement of cdec_part, early sign-off of both levels

PLACED_PART := $(call results,cdec_part)/3_place.odb
CI_OUT := $(ROOT)/build/ci

.PHONY: ci ci-model ci-bench ci-part-flow ci-floorplan ci-early ci-two-lane

ci: ci-model ci-two-lane ci-bench check-clock-gates ci-part-flow ci-floorplan ci-early
	@echo "ci: all checks passed"

ci-model:
	python3 -m unittest discover -s tests -p 'test_*.py'
	python3 model/gen_cases.py --check

ci-two-lane: eco-rtl
	RTL_DIR=$(ECO_RTL) tests/two_lane/run.sh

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
