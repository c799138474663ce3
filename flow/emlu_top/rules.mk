# Top level: synthesis with the partition as a black box, floorplan and placement

.PHONY: synth-top floorplan-top place-top early-top clean-top

TOP_DIR := $(BUILD)/emlu_top
TOP_THREADS ?= 4
TOP_PLACE_DENSITY ?= 0.55
TOP_SDC := constraints/emlu_top_func.sdc
TOP_FLOW := flow/lib.tcl flow/emlu_top/setup.tcl
TOP_RTL := $(sort $(wildcard rtl/emlu_top*.v)) rtl/emlu_reset_sync.v rtl/emlu_clock_mux.v \
    rtl/emlu_clock_gate.v rtl/emlu_stage.v

# The partition enters as its abstract and its slow-corner timing model
TOP_STAGE_VIEWS := $(STAGE_DIR)/emlu_stage.lef $(STAGE_DIR)/emlu_stage_SS.lib
TOP_LEF_FILES := $(KIT_LEF)/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(STAGE_DIR)/emlu_stage.lef
TOP_MACRO_LIBERTY := $(STAGE_DIR)/emlu_stage_SS.lib

$(TOP_DIR)/%: export FLOW_BUILD_DIR := $(TOP_DIR)
$(TOP_DIR)/%: export FLOW_THREADS := $(TOP_THREADS)
$(TOP_DIR)/%: export FLOW_SDC := $(TOP_SDC)
$(TOP_DIR)/%: export PLACE_DENSITY := $(TOP_PLACE_DENSITY)
$(TOP_DIR)/%: export LEF_FILES := $(TOP_LEF_FILES)
$(TOP_DIR)/%: export MACRO_LIBERTY := $(TOP_MACRO_LIBERTY)
$(TOP_DIR)/%: SYNTH_THREADS := $(TOP_THREADS)

$(eval $(call content_stamp,emlu_top.synth,$(TOP_RTL) $(RTL_INC)/emlu_defs.vh $(TOP_SDC) $(SYNTH_SCRIPT) \
    $(TOP_MACRO_LIBERTY),$(SYNTH_VERSION) $(LIBERTY_SS)))
$(eval $(call content_stamp,emlu_top.floorplan,$(TOP_DIR)/1_synth.v $(TOP_SDC) $(TOP_FLOW) $(TOP_STAGE_VIEWS) \
    flow/emlu_top/floorplan.tcl flow/emlu_top/pdn.tcl,$(PNR_VERSION) $(TOP_LEF_FILES) $(LIBERTY_SS)))
$(eval $(call content_stamp,emlu_top.place,$(TOP_DIR)/2_floorplan.odb $(TOP_SDC) $(TOP_FLOW) \
    flow/emlu_top/place.tcl,$(PNR_VERSION) $(TOP_PLACE_DENSITY)))

$(TOP_DIR)/1_synth.v: $(STAMPS)/emlu_top.synth.md5
	$(call run_synth,emlu_top,$(TOP_RTL),$(TOP_SDC),$@,emlu_stage)

$(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/2_floorplan.def &: $(STAMPS)/emlu_top.floorplan.md5
	$(call run_pnr,flow/emlu_top/floorplan.tcl,$(TOP_DIR)/logs/2_floorplan.log)

$(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.def $(TOP_DIR)/3_place.v &: $(STAMPS)/emlu_top.place.md5
	$(call run_pnr,flow/emlu_top/place.tcl,$(TOP_DIR)/logs/3_place.log)

synth-top: $(TOP_DIR)/1_synth.v
floorplan-top: $(TOP_DIR)/2_floorplan.odb
place-top: $(TOP_DIR)/3_place.odb

# The sign-off command's early run: constraints and taps on the placed DEF
early-top: $(TOP_DIR)/3_place.def
	signoff run signoff/emlu_top.toml --early $(TOP_DIR)/3_place.def --out $(BUILD)/signoff_early_top

clean-top:
	rm -rf $(TOP_DIR) $(STAMPS)/emlu_top.*
