# CI steps, run side by side by scripts/ci

.PHONY: ci-function-top ci-function-stage ci-early-stage ci-early-top

CI_DIR := $(BUILD)/ci

# Testbench, coverage and mutants on the RTL
ci-function-top:
	signoff run signoff/emlu_top.toml --only lock,design,bench,coverage,mutants -j 6 --out $(CI_DIR)/function_top

ci-function-stage:
	signoff run signoff/emlu_stage.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_DIR)/function_stage

# Early runs: constraints and taps on the placed partition, and on the top's
# synthesized netlist with the partition's views
ci-early-stage: $(STAGE_DIR)/3_place.def
	signoff run signoff/emlu_stage.toml --early $(STAGE_DIR)/3_place.def --out $(CI_DIR)/early_stage

# The partition's views are made in a make call of their own, since the
# top's rules export their own libraries to everything that they build.
ci-early-top:
	$(MAKE) views-stage
	$(MAKE) synth-top
	signoff run signoff/emlu_top.toml --early $(TOP_DIR)/1_synth.v --out $(CI_DIR)/early_top
