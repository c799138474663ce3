# CI steps, run side by side by scripts/ci

.PHONY: ci-function-top ci-function-stage ci-early-stage ci-early-top

CI_DIR := $(BUILD)/ci$(G)

# Testbench, coverage and mutants on the RTL
ci-function-top:
	signoff run $(TOP_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(CI_DIR)/function_top

ci-function-stage:
	signoff run $(STAGE_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(CI_DIR)/function_stage

# Early runs: constraints and taps on the placed partition, and on the top's
# synthesized netlist with the partition's views
ci-early-stage: $(STAGE_DIR)/3_place.def
	signoff run $(STAGE_CONFIG) --early $(STAGE_DIR)/3_place.def --out $(CI_DIR)/early_stage

# The partition's views are made in a make call of their own, since the
# top's rules export their own libraries to everything that they build.
ci-early-top:
	$(MAKE) views-stage
	$(MAKE) synth-top
	signoff run $(TOP_CONFIG) --early $(TOP_DIR)/1_synth.v --out $(CI_DIR)/early_top

# The 1.15 GHz grade: the lock, design and bench checks of its partition and top configurations,
# the partition through placement with its proof and floorplan check, and both early runs. Each
# step is a make call at that grade, in its own build folders.
CI_GRADE := 1150
.PHONY: ci-bench ci-grade-bench ci-grade-flow ci-grade-early-stage ci-grade-early-top

ci-bench:
	signoff run $(STAGE_CONFIG) --only lock,design,bench -j 4 --out $(CI_DIR)/bench_stage
	signoff run $(TOP_CONFIG) --only lock,design,bench -j 6 --out $(CI_DIR)/bench_top

ci-grade-bench ci-grade-flow ci-grade-early-stage ci-grade-early-top: ci-grade-%:
	$(MAKE) GRADE=$(CI_GRADE) ci-$*
