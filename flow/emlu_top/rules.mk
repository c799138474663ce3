# Top level: synthesis with the partition as a black box, floorplan, placement, clock tree,
# routing, the routed repair and GDS

.PHONY: synth-top floorplan-top place-top cts-top route-top repair-top gds-top picture-top early-top signoff-top \
    clean-top

TOP_DIR := $(BUILD)/emlu_top$(G)
TOP_CONFIG := signoff/emlu_top$(G).toml
TOP_SIGNOFF_DIR := $(BUILD)/signoff_top$(G)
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
$(TOP_DIR)/%: export FLOW_TREE_ORIGIN := $(TOP_TREE_ORIGIN)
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

# Clock tree and routing
# Both steps repair setup at the slow corner and hold at the fast one in one session, each
# corner with the partition's own view.
TOP_REPAIR_CORNERS := SS FF
TOP_CORNER_VIEWS := $(STAGE_DIR)/emlu_stage_SS.lib $(STAGE_DIR)/emlu_stage_FF.lib \
    $(STAGE_DIR)/emlu_stage_clock_SS.txt $(STAGE_DIR)/emlu_stage_clock_FF.txt

$(TOP_DIR)/%: export MACRO_LIBERTY_SS := $(STAGE_DIR)/emlu_stage_SS.lib
$(TOP_DIR)/%: export MACRO_LIBERTY_FF := $(STAGE_DIR)/emlu_stage_FF.lib
$(TOP_DIR)/%: export STAGE_CLOCK_SS := $(STAGE_DIR)/emlu_stage_clock_SS.txt
$(TOP_DIR)/%: export STAGE_CLOCK_FF := $(STAGE_DIR)/emlu_stage_clock_FF.txt

$(eval $(call content_stamp,emlu_top.cts,$(TOP_DIR)/3_place.odb $(TOP_SDC) $(TOP_FLOW) $(TOP_CORNER_VIEWS) \
    flow/emlu_top/clock.tcl,$(PNR_VERSION) $(TOP_REPAIR_CORNERS) $(LIBERTY_FF) $(TOP_TREE_ORIGIN)))
$(eval $(call content_stamp,emlu_top.route,$(TOP_DIR)/4_cts.odb $(TOP_SDC) $(TOP_FLOW) $(TOP_CORNER_VIEWS) \
    flow/emlu_top/route.tcl,$(PNR_VERSION) $(TOP_REPAIR_CORNERS) $(LIBERTY_FF)))

$(TOP_DIR)/4_cts.odb $(TOP_DIR)/4_cts.def &: $(STAMPS)/emlu_top.cts.md5
	$(call run_pnr,flow/emlu_top/clock.tcl,$(TOP_DIR)/logs/4_cts.log,FLOW_CORNERS='$(TOP_REPAIR_CORNERS)')
	$(call run_pnr,flow/emlu_top/clock_report.tcl,$(TOP_DIR)/logs/4_cts_clock_SS.log,FLOW_CORNERS=SS FLOW_STEP=4_cts)
	$(call run_pnr,flow/emlu_top/clock_report.tcl,$(TOP_DIR)/logs/4_cts_clock_FF.log,FLOW_CORNERS=FF FLOW_STEP=4_cts)

$(TOP_DIR)/5_route.odb $(TOP_DIR)/5_route.def $(TOP_DIR)/5_route.v $(TOP_DIR)/5_2_route_drc.rpt &: $(STAMPS)/emlu_top.route.md5
	$(call run_pnr,flow/emlu_top/route.tcl,$(TOP_DIR)/logs/5_route.log,FLOW_CORNERS='$(TOP_REPAIR_CORNERS)')

# Routed repair: on extracted wires and a new route for the nets with markers
$(eval $(call content_stamp,emlu_top.repair,$(TOP_DIR)/5_route.odb $(TOP_DIR)/5_2_route_drc.rpt $(TOP_SDC) \
    $(TOP_FLOW) $(TOP_CORNER_VIEWS) flow/emlu_top/repair.tcl tools/hooks/routed_repair.tcl,$(PNR_VERSION) \
    $(TOP_REPAIR_CORNERS) $(LIBERTY_FF)))

$(TOP_DIR)/6_repair.odb $(TOP_DIR)/6_repair.def $(TOP_DIR)/6_repair.v &: $(STAMPS)/emlu_top.repair.md5
	$(call run_pnr,flow/emlu_top/repair.tcl,$(TOP_DIR)/logs/6_repair.log,FLOW_CORNERS='$(TOP_REPAIR_CORNERS)')

# GDS
# The top's cells come from the kit's libraries and each partition from its own routed GDS.
TOP_GDS := $(TOP_DIR)/emlu_top.gds
TOP_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(eval $(call content_stamp,emlu_top.gds,$(TOP_DIR)/6_repair.def $(STAGE_DIR)/emlu_stage.gds \
    scripts/merge_top_gds.py,$(TOP_LEF_FILES) $(TOP_CELL_GDS)))

$(TOP_GDS): $(STAMPS)/emlu_top.gds.md5
	@echo "gds: $(TOP_DIR)/6_repair.def -> $@"
	@python3 scripts/merge_top_gds.py --def $(TOP_DIR)/6_repair.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TOP_LEF_FILES) --gds $(TOP_CELL_GDS) --block $(STAGE_DIR)/emlu_stage.gds --out $@ \
	    > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }

# Pictures of the placed and the routed top
# The routed picture shows the top's own cells and its signal and clock wires in the strips and
# channels, and the partitions as their abstracts.
$(TOP_DIR)/final.png: $(TOP_DIR)/6_repair.def scripts/routed_picture.tcl
	@PICTURE_LEFS='$(TOP_LEF_FILES)' PICTURE_DEF=$< PICTURE_RESOLUTION=0.5 PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit scripts/routed_picture.tcl > $(TOP_DIR)/logs/final_png.log 2>&1 \
	    || { tail -5 $(TOP_DIR)/logs/final_png.log; exit 1; }
	@test -s $@

# The placed picture draws the top's own cells, coloured by module, which a viewer leaves out at
# the scale of the whole die, and the partitions as outlines. The second routed picture zooms on
# the north strip the same way, after routing.
# The north strip, from just below its first row (573.21 um) to the die's north-east corner
TOP_NORTH_STRIP := 570 355.968 702.81
TOP_PICTURE_LEFS := $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(STAGE_DIR)/emlu_stage.lef
$(TOP_DIR)/place.png: $(TOP_DIR)/3_place.def scripts/module_picture.py
	@python3 scripts/module_picture.py --def $< --lef $(TOP_PICTURE_LEFS) --out $@ --pixels-per-um 2 \
	    > $(TOP_DIR)/logs/place_png.log 2>&1 || { tail -5 $(TOP_DIR)/logs/place_png.log; exit 1; }
	@test -s $@

$(TOP_DIR)/final_north.png: $(TOP_DIR)/6_repair.def scripts/module_picture.py
	@python3 scripts/module_picture.py --def $< --lef $(TOP_PICTURE_LEFS) --out $@ --pixels-per-um 5 \
	    --area 0 $(TOP_NORTH_STRIP) > $(TOP_DIR)/logs/final_north_png.log 2>&1 \
	    || { tail -5 $(TOP_DIR)/logs/final_north_png.log; exit 1; }
	@test -s $@

synth-top: $(TOP_DIR)/1_synth.v
floorplan-top: $(TOP_DIR)/2_floorplan.odb
place-top: $(TOP_DIR)/3_place.odb
cts-top: $(TOP_DIR)/4_cts.odb
route-top: $(TOP_DIR)/5_route.odb
repair-top: $(TOP_DIR)/6_repair.odb
gds-top: $(TOP_GDS)
picture-top: $(TOP_DIR)/final.png $(TOP_DIR)/place.png $(TOP_DIR)/final_north.png

# The sign-off command's early run: constraints and taps on the placed DEF
early-top: $(TOP_DIR)/3_place.def
	signoff run $(TOP_CONFIG) --early $(TOP_DIR)/3_place.def --out $(BUILD)/signoff_early_top$(G)

# The whole run, which may go beside one other whole run of about its size (make signoff runs
# it beside the revision's). Its deck and routing checks take most of the time.
signoff-top: $(TOP_GDS) $(TOP_DIR)/6_repair.def
	signoff run $(TOP_CONFIG) -j 8 $(SIGNOFF_RECORD) --out $(TOP_SIGNOFF_DIR)

clean-top:
	rm -rf $(TOP_DIR) $(STAMPS)/emlu_top.*
