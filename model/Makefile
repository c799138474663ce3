# Model checks of the write, move and folded-lookup protocol

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
OUT ?= $(abspath $(MODEL_DIR)/../build/model)

RUMUR ?= rumur
CC := cc
CFLAGS := -O2 -mcx16 -pthread
RUMUR_FLAGS := --threads 1 --deadlock-detection off --colour off
LIMIT := 300

MODELS := emlu_messages emlu_pipeline

# Each design choice turned the other way must fail with this message
MUTANTS := \
  emlu_messages:ENTRY_WAITS_FOR_FOLD:folded-lookup-saw-old-and-new-entries \
  emlu_messages:CFG_WAITS_FOR_ALL:scoreboard-counter-wrapped-down \
  emlu_messages:FIRST_STOPS_FOR_WRITE:lookup-result-differs \
  emlu_messages:FIRST_STOPS_FOR_CLEAR:lookup-result-differs \
  emlu_pipeline:LOOKAHEAD_FILTERED:write-op-acted-twice \
  emlu_pipeline:SHADOW_AT_GRANT:scoreboard-counter-wrapped-down \
  emlu_pipeline:FIRST_STOPS_FOR_WRITE:lookup-result-differs

# Choices that the pipeline model also accepts
ALTERNATIVES := \
  emlu_pipeline:COUNT_AT_GRANT \
  emlu_pipeline:CFG_WAITS_FOR_ALL

.NOTPARALLEL:
.PHONY: all models mutants alternatives tool clean

all: models mutants

tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found" >&2; exit 1; }
	@command -v $(CC) >/dev/null || { echo "model: $(CC) not found" >&2; exit 1; }
	@mkdir -p $(OUT)

models: tool
	@set -e; for m in $(MODELS); do \
	  $(MAKE) --no-print-directory -f $(MODEL_DIR)/Makefile OUT=$(OUT) \
	    SRC=$(MODEL_DIR)/$$m.m NAME=$$m run-one; \
	  read rc secs <$(OUT)/$$m.rc; \
	  if [ "$$rc" = 124 ]; then echo "model: $$m ran over $(LIMIT) s" >&2; exit 1; fi; \
	  if [ "$$rc" != 0 ] || ! grep -q "No error found" $(OUT)/$$m.log; then \
	    sed -n '/error trace/,$$p' $(OUT)/$$m.log | grep -E 'fired|failed|error|violated' >&2; \
	    echo "model: $$m failed (exit $$rc), log $(OUT)/$$m.log" >&2; exit 1; fi; \
	  echo "$$m: $$(grep -E '^[[:space:]]*[0-9]+ states,' $(OUT)/$$m.log | tr -s ' \t' ' ' | sed 's/^ //; s/\.$$//'), $$secs s wall"; \
	done

mutants: tool
	@set -e; for entry in $(MUTANTS); do \
	  m=$${entry%%:*}; rest=$${entry#*:}; flag=$${rest%%:*}; expect=$$(echo $${rest#*:} | tr - ' '); \
	  name=$${m}_not_$$flag; \
	  sed "s/^\(  $$flag:\) true;/\1 false;/" $(MODEL_DIR)/$$m.m >$(OUT)/$$name.m; \
	  grep -q "^  $$flag: false;" $(OUT)/$$name.m || { echo "model: no switch $$flag in $$m" >&2; exit 1; }; \
	  $(MAKE) --no-print-directory -f $(MODEL_DIR)/Makefile OUT=$(OUT) \
	    SRC=$(OUT)/$$name.m NAME=$$name run-one; \
	  read rc secs <$(OUT)/$$name.rc; \
	  if [ "$$rc" = 124 ]; then echo "model: $$name ran over $(LIMIT) s" >&2; exit 1; fi; \
	  if [ "$$rc" = 0 ] || ! grep -q "$$expect" $(OUT)/$$name.log; then \
	    echo "model: $$name did not fail with \"$$expect\" (exit $$rc)" >&2; exit 1; fi; \
	  echo "$$name: fails as expected, $$expect, $$(sed -n '/error trace/,$$p' $(OUT)/$$name.log | grep -c '^Rule ') rules in the trace"; \
	done

alternatives: tool
	@set -e; for entry in $(ALTERNATIVES); do \
	  m=$${entry%%:*}; flag=$${entry#*:}; name=$${m}_not_$$flag; \
	  sed "s/^\(  $$flag:\) true;/\1 false;/" $(MODEL_DIR)/$$m.m >$(OUT)/$$name.m; \
	  grep -q "^  $$flag: false;" $(OUT)/$$name.m || { echo "model: no switch $$flag in $$m" >&2; exit 1; }; \
	  $(MAKE) --no-print-directory -f $(MODEL_DIR)/Makefile OUT=$(OUT) \
	    SRC=$(OUT)/$$name.m NAME=$$name run-one; \
	  read rc secs <$(OUT)/$$name.rc; \
	  if [ "$$rc" != 0 ] || ! grep -q "No error found" $(OUT)/$$name.log; then \
	    echo "model: $$name failed (exit $$rc)" >&2; exit 1; fi; \
	  echo "$$name: $$(grep -E '^[[:space:]]*[0-9]+ states,' $(OUT)/$$name.log | tr -s ' \t' ' ' | sed 's/^ //; s/\.$$//'), $$secs s wall"; \
	done

# One model: generate, compile, run; exit code and seconds go to NAME.rc
.PHONY: run-one
run-one:
	@$(RUMUR) $(RUMUR_FLAGS) --output $(OUT)/$(NAME).c $(SRC) >$(OUT)/$(NAME).gen 2>&1 \
	  || { cat $(OUT)/$(NAME).gen >&2; echo "model: rumur failed on $(NAME)" >&2; exit 1; }
	@$(CC) $(CFLAGS) -o $(OUT)/$(NAME) $(OUT)/$(NAME).c \
	  || { echo "model: compile failed on $(NAME)" >&2; exit 1; }
	@start=$$(date +%s); \
	timeout $(LIMIT) $(OUT)/$(NAME) >$(OUT)/$(NAME).log 2>&1; rc=$$?; \
	echo "$$rc $$(( $$(date +%s) - start ))" >$(OUT)/$(NAME).rc

clean:
	rm -rf $(OUT)
