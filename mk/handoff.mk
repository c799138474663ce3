# Hand-off views of the partition and of each top revision, gathered in build/handoff

.PHONY: handoff views-top views-top-eco

HANDOFF_DIR := $(BUILD)/handoff$(G)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 4
HANDOFF_LEVELS := emlu_stage emlu_top emlu_top_eco

all: handoff
handoff: $(HANDOFF_LEVELS:%=$(HANDOFF_DIR)/%/MD5SUMS)

# Names in the hand-off folder, in the order of each level's sources
handoff_names = $(addprefix $(1),.gds .lef $(HANDOFF_CORNERS:%=_%.lib) .v $(HANDOFF_CORNERS:%=_%.spef) \
    $(HANDOFF_MODES:%=_%.sdc))

# Partition's shift constraints
# The partition's views session writes the SDC of the mode that it is given.
# It runs once more in shift mode in a folder of its own, beside a copy of the
# routed SPEF, because the session dates its corner copy of the SPEF, which
# through a link would date the partition's own file.
STAGE_SHIFT_DIR := $(STAGE_DIR)/views_shift
STAGE_SHIFT_SDC := constraints/emlu_stage_shift.sdc

$(eval $(call content_stamp,emlu_stage.views_shift,$(STAGE_DIR)/5_route.odb $(STAGE_DIR)/5_route.spef \
    $(STAGE_SHIFT_SDC) $(STAGE_FLOW) flow/emlu_stage/views.tcl,$(PNR_VERSION)))

$(STAGE_SHIFT_DIR)/emlu_stage.sdc: $(STAMPS)/emlu_stage.views_shift.md5
	@rm -rf $(@D) && mkdir -p $(@D)
	@ln -s $(abspath $(STAGE_DIR)/5_route.odb) $(@D)/5_route.odb
	@cp $(STAGE_DIR)/5_route.spef $(@D)/5_route.spef
	$(call run_pnr,flow/emlu_stage/views.tcl,$(@D)/views.log,$(STAGE_ENV) FLOW_BUILD_DIR=$(@D) \
	    FLOW_SDC=$(STAGE_SHIFT_SDC) FLOW_CORNERS=SS FLOW_THREADS=$(HANDOFF_THREADS))
	@rm $(@D)/5_route.spef $(@D)/emlu_stage_SS.spef

HANDOFF_SOURCES_emlu_stage := $(STAGE_GDS) $(STAGE_DIR)/emlu_stage.lef \
    $(HANDOFF_CORNERS:%=$(STAGE_DIR)/emlu_stage_%.lib) $(STAGE_DIR)/emlu_stage.v \
    $(HANDOFF_CORNERS:%=$(STAGE_DIR)/emlu_stage_%.spef) $(STAGE_DIR)/emlu_stage.sdc $(STAGE_SHIFT_DIR)/emlu_stage.sdc

# Top revisions
# $(call top_revision_views,REVISION,FINAL,GDS,TARGET,PARTITION) adds the
# views of REVISION, whose final database is $(BUILD)/REVISION$(G)/FINAL.odb with
# its DEF beside it and whose constraints are constraints/REVISION_MODE.sdc,
# and the phony TARGET that makes them. The partition's views come from the
# folder PARTITION, and each corner's session reads the partition's model of
# that corner.
top_views_lef = $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(1)/emlu_stage.lef
top_views_env = LEF_FILES='$(call top_views_lef,$(1))' MACRO_LIBERTY=$(1)/emlu_stage_SS.lib \
    $(foreach corner,$(HANDOFF_CORNERS),MACRO_LIBERTY_$(corner)=$(1)/emlu_stage_$(corner).lib) FLOW_THREADS=$(HANDOFF_THREADS)
TOP_VIEWS_FLOW := $(TOP_FLOW) flow/emlu_top/views.tcl
TOP_VIEWS_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(LIBERTY_$(corner)))
OPENROAD_VERSION := $(shell $(OPENROAD) -version)
top_spef_inputs = $(BUILD)/$(1)$(G)/$(2).def $(3)/emlu_stage.lef $(TOP_VIEWS_FLOW)
top_views_inputs = $(BUILD)/$(1)$(G)/$(2).odb $(HANDOFF_CORNERS:%=$(BUILD)/$(1)$(G)/$(1)_%.spef) \
    $(HANDOFF_MODES:%=constraints/$(1)_%.sdc) $(TOP_VIEWS_FLOW) $(3)/emlu_stage.lef $(HANDOFF_CORNERS:%=$(3)/emlu_stage_%.lib)

define top_revision_views
HANDOFF_SOURCES_$(1) := $(3) $(addprefix $(BUILD)/$(1)$(G)/,$(filter-out %.gds,$(call handoff_names,$(1))))

$(call content_stamp,$(1).spef,$(call top_spef_inputs,$(1),$(2),$(5)),$(OPENROAD_VERSION) $(call top_views_lef,$(5)))
$(call content_stamp,$(1).views,$(call top_views_inputs,$(1),$(2),$(5)),$(PNR_VERSION) $(TOP_VIEWS_LIBERTY))

$(HANDOFF_CORNERS:%=$(BUILD)/$(1)$(G)/$(1)_%.spef) &: $(STAMPS)/$(1).spef.md5
	@mkdir -p $(BUILD)/$(1)$(G)/logs
	@echo "extraction: $(BUILD)/$(1)$(G)/$(2).def -> $(BUILD)/$(1)$(G)/$(1)_*.spef"
	@$(call top_views_env,$(5)) FLOW_BUILD_DIR=$(BUILD)/$(1)$(G) VIEWS_REVISION=$(1) VIEWS_FINAL=$(2) \
	    FLOW_CORNERS='$(HANDOFF_CORNERS)' FLOW_VIEWS=spef $(OPENROAD) -exit flow/emlu_top/views.tcl \
	    > $(BUILD)/$(1)$(G)/logs/views_spef.log 2>&1 || { tail -30 $(BUILD)/$(1)$(G)/logs/views_spef.log; exit 1; }

$(addprefix $(BUILD)/$(1)$(G)/$(1),.lef .v $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc)) &: $(STAMPS)/$(1).views.md5
	$$(call run_pnr,flow/emlu_top/views.tcl,$(BUILD)/$(1)$(G)/logs/views_SS.log,$(call top_views_env,$(5)) \
	    FLOW_BUILD_DIR=$(BUILD)/$(1)$(G) VIEWS_REVISION=$(1) VIEWS_FINAL=$(2) FLOW_CORNERS=SS FLOW_MODE=func \
	    FLOW_SDC=constraints/$(1)_func.sdc FLOW_VIEWS='lib lef netlist sdc')
	$$(call run_pnr,flow/emlu_top/views.tcl,$(BUILD)/$(1)$(G)/logs/views_TT.log,$(call top_views_env,$(5)) \
	    FLOW_BUILD_DIR=$(BUILD)/$(1)$(G) VIEWS_REVISION=$(1) VIEWS_FINAL=$(2) FLOW_CORNERS=TT FLOW_MODE=func \
	    FLOW_SDC=constraints/$(1)_func.sdc FLOW_VIEWS=lib)
	$$(call run_pnr,flow/emlu_top/views.tcl,$(BUILD)/$(1)$(G)/logs/views_FF.log,$(call top_views_env,$(5)) \
	    FLOW_BUILD_DIR=$(BUILD)/$(1)$(G) VIEWS_REVISION=$(1) VIEWS_FINAL=$(2) FLOW_CORNERS=FF FLOW_MODE=func \
	    FLOW_SDC=constraints/$(1)_func.sdc FLOW_VIEWS=lib)
	$$(call run_pnr,flow/emlu_top/views.tcl,$(BUILD)/$(1)$(G)/logs/views_shift.log,$(call top_views_env,$(5)) \
	    FLOW_BUILD_DIR=$(BUILD)/$(1)$(G) VIEWS_REVISION=$(1) VIEWS_FINAL=$(2) FLOW_CORNERS=SS FLOW_MODE=shift \
	    FLOW_SDC=constraints/$(1)_shift.sdc FLOW_VIEWS=sdc)

$(4): $$(HANDOFF_SOURCES_$(1))
endef

# The ECO revision's names come from its own rules, so this file is read after them.
$(if $(ECO_GDS),,$(error mk/handoff.mk needs the ECO revision's rules of mk/eco.mk read first))

$(eval $(call top_revision_views,emlu_top,6_repair,$(TOP_GDS),views-top,$(STAGE_DIR)))
$(eval $(call top_revision_views,emlu_top_eco,7_result_north,$(ECO_GDS),views-top-eco,$(ECO_STAGE_DIR)))

# Collection
# Every level's views are copied under the names that the chip reads, and
# each must hold something. MD5SUMS comes last, so that a partial folder is
# gathered again.
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call content_stamp,handoff.$(level),$(HANDOFF_SOURCES_$(level)),)))

$(HANDOFF_DIR)/%/MD5SUMS: $(STAMPS)/handoff.%.md5
	@echo "handoff: $* -> $(@D)"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(foreach pair,$(join $(HANDOFF_SOURCES_$*),$(addprefix :,$(call handoff_names,$*))),\
	    cp $(firstword $(subst :, ,$(pair))) $(@D)/$(lastword $(subst :, ,$(pair))) &&) true
	@cd $(@D) && for name in $(call handoff_names,$*); do \
	    test -s $$name || { echo "handoff: $* has an empty $$name"; exit 1; }; done
	@cd $(@D) && md5sum $(call handoff_names,$*) > MD5SUMS.new && mv MD5SUMS.new MD5SUMS
