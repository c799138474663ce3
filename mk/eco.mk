# ECO revision emlu_top_eco: the result bus on the north edge, made from the base top's final
# routed database

.PHONY: eco-revision signoff-eco check-eco-cells check-eco-clock equiv-eco clean-eco

# The base top and the partition's views. Both folders may point elsewhere while the revision
# is developed against a base that was built apart.
ECO_BASE_DIR ?= $(TOP_DIR)
ECO_STAGE_DIR ?= $(STAGE_DIR)
ECO_STAGE_REPORT ?= $(STAGE_SIGNOFF_DIR)/report.json
ECO_DIR := $(BUILD)/emlu_top_eco$(G)
ECO_CONFIG := signoff/emlu_top_eco$(G).toml
ECO_SIGNOFF_DIR := $(BUILD)/signoff_eco$(G)
ECO_THREADS ?= 4
ECO_SDC := constraints/emlu_top_eco_func.sdc
ECO_FLOW := flow/lib.tcl flow/emlu_top/setup.tcl flow/emlu_top_eco/result_north.tcl tools/hooks/routed_repair.tcl \
    tools/hooks/eco_repair.tcl
ECO_CORNERS := SS FF
# How the result ports' repeaters spread towards the new pins (flow/emlu_top_eco/result_north.tcl);
# the 1.06 GHz grade keeps its release's plan
ECO_REPEATER_PLAN := $(if $(G),driver,spread)
# Setup margin of the revision's repair over the layout tool's own timing of the port paths. At
# 1.15 GHz flat timing counts the port budgets from the partitions' registers and read the result
# ports about 50 ps below this tool, so the grade's repair aims that much higher.
ECO_SETUP_MARGIN := $(if $(G),90,40)
ECO_LEF_FILES := $(KIT_LEF)/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(ECO_STAGE_DIR)/emlu_stage.lef
ECO_STAGE_VIEWS := $(ECO_STAGE_DIR)/emlu_stage.lef $(ECO_STAGE_DIR)/emlu_stage_SS.lib \
    $(ECO_STAGE_DIR)/emlu_stage_FF.lib
ECO_BASE := $(ECO_BASE_DIR)/6_repair.odb

$(ECO_DIR)/%: export FLOW_BUILD_DIR := $(ECO_DIR)
$(ECO_DIR)/%: export FLOW_THREADS := $(ECO_THREADS)
$(ECO_DIR)/%: export FLOW_SDC := $(ECO_SDC)
$(ECO_DIR)/%: export ECO_REPEATER_PLAN := $(ECO_REPEATER_PLAN)
$(ECO_DIR)/%: export ECO_SETUP_MARGIN := $(ECO_SETUP_MARGIN)
$(ECO_DIR)/%: export LEF_FILES := $(ECO_LEF_FILES)
$(ECO_DIR)/%: export MACRO_LIBERTY := $(ECO_STAGE_DIR)/emlu_stage_SS.lib
$(ECO_DIR)/%: export MACRO_LIBERTY_SS := $(ECO_STAGE_DIR)/emlu_stage_SS.lib
$(ECO_DIR)/%: export MACRO_LIBERTY_FF := $(ECO_STAGE_DIR)/emlu_stage_FF.lib

# Stage 7: result pins to the north edge
$(eval $(call content_stamp,emlu_top_eco.result_north,$(ECO_BASE) $(ECO_SDC) $(ECO_FLOW) $(ECO_STAGE_VIEWS),\
    $(PNR_VERSION) $(ECO_CORNERS) $(ECO_THREADS) $(LIBERTY_FF) $(ECO_REPEATER_PLAN) $(ECO_SETUP_MARGIN)))

$(ECO_DIR)/7_result_north.odb $(ECO_DIR)/7_result_north.def $(ECO_DIR)/7_result_north.v &: \
    $(STAMPS)/emlu_top_eco.result_north.md5
	$(call run_pnr,flow/emlu_top_eco/result_north.tcl,$(ECO_DIR)/logs/7_result_north.log,\
	    FLOW_CORNERS='$(ECO_CORNERS)' ECO_BASE_DIR=$(ECO_BASE_DIR))

# GDS and picture
ECO_GDS := $(ECO_DIR)/emlu_top.gds
$(eval $(call content_stamp,emlu_top_eco.gds,$(ECO_DIR)/7_result_north.def $(ECO_STAGE_DIR)/emlu_stage.gds \
    scripts/merge_top_gds.py,$(ECO_LEF_FILES) $(TOP_CELL_GDS)))

$(ECO_GDS): $(STAMPS)/emlu_top_eco.gds.md5
	@echo "gds: $(ECO_DIR)/7_result_north.def -> $@"
	@python3 scripts/merge_top_gds.py --def $(ECO_DIR)/7_result_north.def \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(ECO_LEF_FILES) --gds $(TOP_CELL_GDS) \
	    --block $(ECO_STAGE_DIR)/emlu_stage.gds --out $@ \
	    > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }

# Drawn as the base top's routed picture: the revision's own cells and its signal and clock
# wires in the strips, with the partitions as their abstracts
$(ECO_DIR)/final.png: $(ECO_DIR)/7_result_north.def scripts/routed_picture.tcl
	@PICTURE_LEFS='$(ECO_LEF_FILES)' PICTURE_DEF=$< PICTURE_RESOLUTION=0.5 PICTURE_PNG=$@ \
	    QT_QPA_PLATFORM=offscreen openroad -exit scripts/routed_picture.tcl > $(ECO_DIR)/logs/final_png.log 2>&1 \
	    || { tail -5 $(ECO_DIR)/logs/final_png.log; exit 1; }
	@test -s $@

eco-revision: $(ECO_GDS) $(ECO_DIR)/final.png

# Equivalence of the revision's netlist to the frozen RTL, with the partition as a black box
# compared at its pins. The base's synthesis stages guide the proof. The fillers and taps, two
# million lines of the netlist with no pin, are left out of the copy that the checker reads.
# The top's job names the reset and holds scan_mode too, since without a reset the checker
# found no relation between the registers.
ECO_LOGIC_NETLIST := $(ECO_DIR)/7_result_north.logic.v


$(ECO_LOGIC_NETLIST): $(ECO_DIR)/7_result_north.v
	@grep -v -E '^ *(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$$' $< > $@

$(eval $(call content_stamp,emlu_top_eco.equiv,$(TOP_RTL) $(RTL_INC)/emlu_defs.vh $(ECO_LOGIC_NETLIST) \
    $(ECO_BASE_DIR)/1_synth.v $(ECO_STAGE_DIR)/emlu_stage_SS.lib $(ECO_EQUIV_JOB),$(EQUIV_VERSION)))

$(ECO_DIR)/equiv/pass: MACRO_LIBERTY := $(abspath $(ECO_STAGE_DIR)/emlu_stage_SS.lib)
$(ECO_DIR)/equiv/pass: EQUIV_JOB := $(ECO_EQUIV_JOB)
$(ECO_DIR)/equiv/pass: $(STAMPS)/emlu_top_eco.equiv.md5
	$(call run_equiv,emlu_top,$(TOP_RTL),$(ECO_LOGIC_NETLIST),$(ECO_BASE_DIR)/1_synth.stages,$(@D),emlu_stage)

equiv-eco: $(ECO_DIR)/equiv/pass

# Snapshots of both databases for the limits of the revision: cells, clock network and, at
# each corner, the clock arrivals on extracted wires
ECO_CHECK_DIR := $(ECO_DIR)/checks
ECO_CELL_BAR ?= 15
eco_snapshot = $(call run_pnr,scripts/eco_snapshot.tcl,$(ECO_CHECK_DIR)/$(3).log,\
    SNAPSHOT_DB=$(1) SNAPSHOT_OUT=$(ECO_CHECK_DIR)/$(2) $(4))
eco_timed = SNAPSHOT_CORNER=$(1) SNAPSHOT_SDC=$(ECO_SDC) MACRO_LIBERTY_$(1)=$(ECO_STAGE_DIR)/emlu_stage_$(1).lib

check-eco-cells: $(ECO_BASE) $(ECO_DIR)/7_result_north.odb
	$(call eco_snapshot,$(ECO_BASE),base,base_cells)
	$(call eco_snapshot,$(ECO_DIR)/7_result_north.odb,eco,eco_cells)
	@python3 scripts/eco_cell_count --base $(ECO_CHECK_DIR)/base.cells.tsv --eco $(ECO_CHECK_DIR)/eco.cells.tsv \
	    --bar $(ECO_CELL_BAR) | tee $(ECO_CHECK_DIR)/cells.log

# One session for each database and corner, as in the base's own clock reports
check-eco-clock: $(ECO_BASE) $(ECO_DIR)/7_result_north.odb
	$(call eco_snapshot,$(ECO_BASE),base,base_SS,$(call eco_timed,SS))
	$(call eco_snapshot,$(ECO_BASE),base,base_FF,$(call eco_timed,FF))
	$(call eco_snapshot,$(ECO_DIR)/7_result_north.odb,eco,eco_SS,$(call eco_timed,SS))
	$(call eco_snapshot,$(ECO_DIR)/7_result_north.odb,eco,eco_FF,$(call eco_timed,FF))
	@python3 scripts/eco_clock_compare --base $(ECO_CHECK_DIR)/base --eco $(ECO_CHECK_DIR)/eco \
	    --corners $(ECO_CORNERS) | tee $(ECO_CHECK_DIR)/clock.log

# The revision's budgets in its own SDCs. The sign-off's sdc check passed the revision with the
# base's 360/380 ps SDCs, so this stands in for it (signoff/pending).
.PHONY: check-eco-budgets
check-eco-budgets:
	@python3 scripts/eco_budgets $(ECO_SDC) constraints/emlu_top_eco_shift.sdc --input-ps 470 --output-ps 500

# Flat timing of the revision: its routed netlist and the parasitics of its own whole run, with
# the partition's netlist and parasitics in each of the eight places, in both modes at SS and FF
# (scripts/flat_timing, as for the base)
.PHONY: check-flat-timing-eco flat-timing-eco-func flat-timing-eco-shift
FLAT_ECO_RUNS := flat-timing-eco-func flat-timing-eco-shift
FLAT_ECO_NETLIST ?= $(ECO_DIR)/7_result_north.v
FLAT_ECO_SPEF ?= $(ECO_SIGNOFF_DIR)/parasitics/SS.spef

check-flat-timing-eco: $(FLAT_ECO_RUNS)

$(FLAT_ECO_RUNS): export FLAT_TOP_NETLIST = $(FLAT_ECO_NETLIST)
$(FLAT_ECO_RUNS): export FLAT_STAGE_NETLIST := $(FLAT_STAGE_NETLIST)
$(FLAT_ECO_RUNS): export FLAT_TOP_SPEF = $(FLAT_ECO_SPEF)
$(FLAT_ECO_RUNS): export FLAT_STAGE_SPEF := $(FLAT_STAGE_SPEF)
$(FLAT_ECO_RUNS): flat-timing-eco-%:
	$(call run_pnr,scripts/flat_timing,$(FLAT_DIR)/eco_$*.log,FLAT_MODE=$* FLAT_REVISION=eco \
	    FLAT_SDC=constraints/emlu_top_eco_$*.sdc)
	@grep -E '^(flat|CHECK)' $(FLAT_DIR)/eco_$*.log

# Whole sign-off run of the revision. Its levels check reads the partition's own whole run.
ECO_SIGNOFF_VARS = -D base=$(ECO_BASE_DIR) -D eco=$(ECO_DIR) -D stage=$(ECO_STAGE_DIR) \
    -D stage_report=$(ECO_STAGE_REPORT)

signoff-eco: $(ECO_GDS) $(ECO_DIR)/7_result_north.def $(ECO_BASE_DIR)/6_repair.def $(ECO_BASE_DIR)/1_synth.v
	signoff run $(ECO_CONFIG) $(ECO_SIGNOFF_VARS) -j 4 $(SIGNOFF_RECORD) --out $(ECO_SIGNOFF_DIR)

clean-eco:
	rm -rf $(ECO_DIR) $(STAMPS)/emlu_top_eco.*
