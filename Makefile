# Bandicoot-EMLU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

BUILD := build

# Speed grade
# The same RTL is closed at two grades of the core clock: 1060 (1.06 GHz, 0.943
# ns; released as 1.0 and 1.1) and 1150 (1.15 GHz, 0.869 ns). GRADE picks one
# for a make call. The constraints take the period from constraints/grades.tcl
# by EMLU_GRADE, and each grade has its own configurations, build folders and
# stamps; the 1.06 GHz grade keeps its released names, the other's end in _1150.
GRADES := 1060 1150
GRADE ?= 1060
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is none of the grades $(GRADES))
endif
G := $(if $(filter 1060,$(GRADE)),,_$(GRADE))
export EMLU_GRADE := $(GRADE)
GRADE_CONSTRAINTS := constraints/grades.tcl

# Layout settings that differ by grade, each explained where its flow script reads it; the 1.06
# GHz grade keeps the settings of its release.
#   TOP_TREE_ORIGIN  where the top's register tree is grown (flow/emlu_top/clock.tcl)
ifeq ($(GRADE),1150)
TOP_TREE_ORIGIN := tap
else
TOP_TREE_ORIGIN := centre
endif
STAMPS := $(BUILD)/stamps$(G)

# Threads
# The partition's layout steps repeat exactly only at a fixed thread count, and
# its signed-off database was made with eight.
LAYOUT_THREADS ?= 8
SYNTH_THREADS ?= 2

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF := $(PLATFORM_DIR)/lef
VTS := LVT RVT SLVT
kit_liberty = $(foreach vt,$(VTS),\
    $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBERTY_SS := $(strip $(call kit_liberty,SS))
LIBERTY_TT := $(strip $(call kit_liberty,TT))
LIBERTY_FF := $(strip $(call kit_liberty,FF))
MACRO_LIBERTY := $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeram_256x64.lib
STAGE_MACRO_LIBERTY := $(MACRO_LIBERTY)
LEF_FILES := $(KIT_LEF)/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram_256x64.lef
export PLATFORM_DIR LIBERTY_SS LIBERTY_TT LIBERTY_FF MACRO_LIBERTY LEF_FILES

# RTL
RTL_INC := rtl
STAGE_RTL := $(sort $(wildcard rtl/emlu_stage*.v)) rtl/emlu_sram_256x128.v rtl/emlu_sram_256x64.v \
    rtl/emlu_clock_gate.v

# Content stamps
# A step depends on a stamp of its inputs' checksums and settings, not on the
# inputs themselves. The stamp is rewritten only when that text changes, so a
# touched but unchanged file reruns nothing.
# Every stamp holds the grade and its constraints' common file too.
# $(call content_stamp,NAME,FILES,SETTINGS)
define content_stamp
$(STAMPS)/$(1).md5: $(2) $(GRADE_CONSTRAINTS) FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(2) $(GRADE_CONSTRAINTS); echo '$(3) grade $(GRADE)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

FORCE:
.PHONY: FORCE all ci ci-flow model clean-stage synth-stage floorplan-stage place-stage cts-stage \
    route-stage gds-stage picture-stage views-stage signoff-stage equiv-stage check-floorplan-stage \
    early-stage bench-stage

all: place-stage views-stage

# Tool commands and the rules that call them
include tools/tools.mk

# Stage partition
STAGE_DIR := $(BUILD)/emlu_stage$(G)
STAGE_CONFIG := signoff/emlu_stage$(G).toml
STAGE_SIGNOFF_DIR := $(BUILD)/signoff_stage$(G)
STAGE_FLOW := flow/lib.tcl flow/emlu_stage/setup.tcl
STAGE_SDC := constraints/emlu_stage_func.sdc
PLACE_DENSITY ?= 0.6

STAGE_LEF_FILES := $(LEF_FILES)

# The partition's libraries are named in each of its layout sessions, since
# the top's rules export their own to everything that a top target builds.
STAGE_ENV = MACRO_LIBERTY='$(STAGE_MACRO_LIBERTY)' LEF_FILES='$(STAGE_LEF_FILES)'

$(STAGE_DIR)/%: export LEF_FILES := $(STAGE_LEF_FILES)
$(STAGE_DIR)/%: export FLOW_BUILD_DIR := $(STAGE_DIR)
$(STAGE_DIR)/%: export FLOW_THREADS := $(LAYOUT_THREADS)
$(STAGE_DIR)/%: export FLOW_SDC := $(STAGE_SDC)
$(STAGE_DIR)/%: export PLACE_DENSITY := $(PLACE_DENSITY)

$(eval $(call content_stamp,emlu_stage.synth,$(STAGE_RTL) $(RTL_INC)/emlu_defs.vh $(STAGE_SDC) $(SYNTH_SCRIPT),\
    $(SYNTH_VERSION) $(LIBERTY_SS) $(MACRO_LIBERTY)))
$(eval $(call content_stamp,emlu_stage.floorplan,$(STAGE_DIR)/1_synth.v $(STAGE_SDC) $(STAGE_FLOW) \
    flow/emlu_stage/floorplan.tcl flow/emlu_stage/pdn.tcl,$(PNR_VERSION) $(STAGE_LEF_FILES)))
$(eval $(call content_stamp,emlu_stage.place,$(STAGE_DIR)/2_floorplan.odb $(STAGE_SDC) $(STAGE_FLOW) \
    flow/emlu_stage/place.tcl,$(PNR_VERSION) $(PLACE_DENSITY)))
$(eval $(call content_stamp,emlu_stage.equiv,$(STAGE_RTL) $(RTL_INC)/emlu_defs.vh $(STAGE_DIR)/3_place.v \
    $(STAGE_DIR)/1_synth.v $(EQUIV_JOB),$(EQUIV_VERSION)))
$(eval $(call content_stamp,emlu_stage.views,$(STAGE_DIR)/5_route.odb $(STAGE_DIR)/5_route.spef $(STAGE_SDC) \
    $(STAGE_FLOW) flow/emlu_stage/views.tcl,$(PNR_VERSION)))

# A top target exports the top's libraries to its prerequisites, the
# partition's synthesis and proof among them, so these name their own.
$(STAGE_DIR)/1_synth.v $(STAGE_DIR)/equiv/pass: MACRO_LIBERTY := $(STAGE_MACRO_LIBERTY)
$(STAGE_DIR)/1_synth.v $(STAGE_DIR)/equiv/pass: SYNTH_THREADS := 2

$(STAGE_DIR)/1_synth.v: $(STAMPS)/emlu_stage.synth.md5
	$(call run_synth,emlu_stage,$(STAGE_RTL),$(STAGE_SDC),$@,)

$(STAGE_DIR)/2_floorplan.odb $(STAGE_DIR)/2_floorplan.def &: $(STAMPS)/emlu_stage.floorplan.md5
	$(call run_pnr,flow/emlu_stage/floorplan.tcl,$(STAGE_DIR)/logs/2_floorplan.log,$(STAGE_ENV))

$(STAGE_DIR)/3_place.odb $(STAGE_DIR)/3_place.def $(STAGE_DIR)/3_place.v &: $(STAMPS)/emlu_stage.place.md5
	$(call run_pnr,flow/emlu_stage/place.tcl,$(STAGE_DIR)/logs/3_place.log,$(STAGE_ENV))

STAGE_VIEWS := $(STAGE_DIR)/emlu_stage.lef $(STAGE_DIR)/emlu_stage.v $(STAGE_DIR)/emlu_stage.sdc \
    $(foreach corner,SS TT FF,$(STAGE_DIR)/emlu_stage_$(corner).lib $(STAGE_DIR)/emlu_stage_$(corner).spef \
    $(STAGE_DIR)/emlu_stage_clock_$(corner).txt)

# Each corner's timing model is written in a session of its own, so that no
# other corner's clock-to-output leaks into it.
$(STAGE_VIEWS) &: $(STAMPS)/emlu_stage.views.md5
	$(call run_pnr,flow/emlu_stage/views.tcl,$(STAGE_DIR)/logs/views_SS.log,$(STAGE_ENV) FLOW_CORNERS=SS)
	$(call run_pnr,flow/emlu_stage/views.tcl,$(STAGE_DIR)/logs/views_TT.log,$(STAGE_ENV) FLOW_CORNERS=TT)
	$(call run_pnr,flow/emlu_stage/views.tcl,$(STAGE_DIR)/logs/views_FF.log,$(STAGE_ENV) FLOW_CORNERS=FF)

# Clock tree and routing
# Repair after the tree and after global routing sees the slow corner for
# setup and the fast one for hold in one session.
STAGE_REPAIR_CORNERS := SS FF

$(eval $(call content_stamp,emlu_stage.cts,$(STAGE_DIR)/3_place.odb $(STAGE_SDC) $(STAGE_FLOW) \
    flow/emlu_stage/clock.tcl tools/hooks/clock_balance.tcl,$(PNR_VERSION) $(STAGE_REPAIR_CORNERS)))
$(eval $(call content_stamp,emlu_stage.route,$(STAGE_DIR)/4_cts.odb $(STAGE_SDC) $(STAGE_FLOW) \
    flow/emlu_stage/route.tcl tools/hooks/routed_repair.tcl,$(PNR_VERSION) $(STAGE_REPAIR_CORNERS)))

$(STAGE_DIR)/4_cts.odb $(STAGE_DIR)/4_cts.def &: $(STAMPS)/emlu_stage.cts.md5
	$(call run_pnr,flow/emlu_stage/clock.tcl,$(STAGE_DIR)/logs/4_cts.log,$(STAGE_ENV) FLOW_CORNERS='$(STAGE_REPAIR_CORNERS)')

$(STAGE_DIR)/5_route.odb $(STAGE_DIR)/5_route.def $(STAGE_DIR)/5_route.v &: $(STAMPS)/emlu_stage.route.md5
	$(call run_pnr,flow/emlu_stage/route.tcl,$(STAGE_DIR)/logs/5_route.log,$(STAGE_ENV) FLOW_CORNERS='$(STAGE_REPAIR_CORNERS)')

# Parasitics
# The layout tool refuses to extract a layout that still has shorts, so
# OpenROAD extracts the routed DEF and times it at both corners.
OPENROAD := openroad
$(eval $(call content_stamp,emlu_stage.parasitics,$(STAGE_DIR)/5_route.def $(STAGE_SDC) $(STAGE_FLOW) \
    flow/emlu_stage/parasitics.tcl,$(shell $(OPENROAD) -version) $(STAGE_REPAIR_CORNERS)))

$(STAGE_DIR)/5_route.spef: $(STAMPS)/emlu_stage.parasitics.md5
	@mkdir -p $(STAGE_DIR)/logs
	@echo "extraction: $(STAGE_DIR)/5_route.def -> $@"
	@$(STAGE_ENV) FLOW_CORNERS='$(STAGE_REPAIR_CORNERS)' $(OPENROAD) -exit flow/emlu_stage/parasitics.tcl \
	    > $(STAGE_DIR)/logs/5_parasitics.log 2>&1 || { tail -30 $(STAGE_DIR)/logs/5_parasitics.log; exit 1; }

# GDS
# The kit's cells are merged in as instances. The SRAMs have no layout in the
# kit and stay empty cells, which sign-off takes as black boxes. The LEF paths
# are given whole, since KLayout reads relative ones from the DEF's folder.
STAGE_GDS := $(STAGE_DIR)/emlu_stage.gds
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(eval $(call content_stamp,emlu_stage.gds,$(STAGE_DIR)/5_route.def scripts/merge_gds.py,\
    $(STAGE_LEF_FILES) $(KIT_GDS)))

$(STAGE_GDS): $(STAMPS)/emlu_stage.gds.md5
	@echo "gds: $(STAGE_DIR)/5_route.def -> $@"
	@python3 scripts/merge_gds.py --def $(STAGE_DIR)/5_route.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(abspath $(STAGE_LEF_FILES)) --gds $(KIT_GDS) --black-box fakeram_256x128 fakeram_256x64 --out $@

# Picture of the routed partition
$(STAGE_DIR)/final.png: $(STAGE_DIR)/5_route.def scripts/routed_picture.tcl
	@PICTURE_LEFS='$(STAGE_LEF_FILES)' PICTURE_DEF=$< PICTURE_RESOLUTION=0.25 PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit scripts/routed_picture.tcl > $(STAGE_DIR)/logs/final_png.log 2>&1 \
	    || { tail -5 $(STAGE_DIR)/logs/final_png.log; exit 1; }
	@test -s $@

# Picture of the placed partition
$(STAGE_DIR)/place.png: $(STAGE_DIR)/3_place.def scripts/layout_picture.tcl
	@PICTURE_LEFS='$(STAGE_LEF_FILES)' PICTURE_DEF=$< PICTURE_RESOLUTION=0.25 PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit scripts/layout_picture.tcl > $(STAGE_DIR)/logs/place_png.log 2>&1 \
	    || { tail -5 $(STAGE_DIR)/logs/place_png.log; exit 1; }
	@test -s $@

synth-stage: $(STAGE_DIR)/1_synth.v
floorplan-stage: $(STAGE_DIR)/2_floorplan.odb
place-stage: $(STAGE_DIR)/3_place.odb
cts-stage: $(STAGE_DIR)/4_cts.odb
route-stage: $(STAGE_DIR)/5_route.odb
gds-stage: $(STAGE_GDS)
picture-stage: $(STAGE_DIR)/final.png $(STAGE_DIR)/place.png
views-stage: $(STAGE_VIEWS)
equiv-stage: $(STAGE_DIR)/equiv/pass

$(STAGE_DIR)/equiv/pass: $(STAMPS)/emlu_stage.equiv.md5
	$(call run_equiv,emlu_stage,$(STAGE_RTL),$(STAGE_DIR)/3_place.v,$(STAGE_DIR)/1_synth.stages,$(@D))

check-floorplan-stage: $(STAGE_DIR)/3_place.def
	$(call run_pnr_check,scripts/check_floorplan.tcl,$(STAGE_DIR)/logs/check_floorplan.log,\
	    CHECK_LEVEL=emlu_stage CHECK_DEF=$(STAGE_DIR)/3_place.def LEF_FILES='$(STAGE_LEF_FILES)')

# Sign-off runs
# The early run holds the constraints and taps of the placed DEF to the
# limits. The bench group runs the testbench, which tests the partition where
# it stands in the top.
early-stage: $(STAGE_DIR)/3_place.def
	signoff run $(STAGE_CONFIG) --early $(STAGE_DIR)/3_place.def --out $(BUILD)/signoff_early_stage$(G)

bench-stage:
	signoff run $(STAGE_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_bench_stage$(G)

# The whole run takes over 20 minutes and up to 36 GB.
signoff-stage: $(STAGE_GDS) $(STAGE_DIR)/5_route.def
	signoff run $(STAGE_CONFIG) -j 8 $(SIGNOFF_RECORD) --out $(STAGE_SIGNOFF_DIR)

# CI
# The partition through placement with its layout checks, the proof of the
# placed netlist against the RTL, and the floorplan and scan targets
ci-flow: place-stage equiv-stage check-floorplan-stage

# The CI entry runs its steps side by side, each with its own log
ci:
	scripts/ci

model:
	$(MAKE) -C model

clean-stage:
	rm -rf $(STAGE_DIR) $(STAMPS)/emlu_stage.*

# Top level
# Its rules add the top's targets to all and ci, and call the same tool rules.
-include flow/emlu_top/rules.mk

-include mk/checks.mk
-include mk/ci.mk
-include mk/signoff.mk
-include mk/eco.mk
-include mk/handoff.mk
