# Project checks that the sign-off command does not make

.PHONY: checks check-reset-x check-reset-assertion check-latency check-scan check-targets check-flat-timing targets-stage \
    check-ir-estimate ir-profile ir-top-cells check-ir-budget \
    targets-top flat-timing-func flat-timing-shift

CHECK_DIR := $(BUILD)/checks$(G)
UNIT_RTL := $(sort $(wildcard rtl/*.v))
TOP_OWN_RTL := $(filter-out rtl/emlu_stage% rtl/emlu_sram_%,$(UNIT_RTL))
MEMORY_MODELS := $(sort $(wildcard tb/models/*.v))
CHECK_PACKETS := tests/cases/emlu_packets_pkg.sv

checks: check-reset-x check-reset-assertion check-latency check-scan check-targets

# Kit cell models
# The kit ships models of its RVT cells only. LVT and SLVT cells have the same
# logic, so their models are the RVT ones renamed. The taps, fillers and
# decaps come as empty modules.
KIT_VERILOG := $(PLATFORM_DIR)/verilog/stdcell
KIT_VERILOG_FILES := $(sort $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*.v)) $(KIT_VERILOG)/empty.v
KIT_MODELS := $(CHECK_DIR)/kit/cells.v

$(KIT_MODELS): $(KIT_VERILOG_FILES)
	@mkdir -p $(@D)
	@{ echo "// Kit cell models for RVT, LVT and SLVT, made by mk/checks.mk"; \
	    for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^; done; } > $@

# Netlists in place of RTL
# CHECK_STAGE_NETLIST replaces the partition's RTL in all eight places, in
# the reset and latency runs. CHECK_TOP_NETLIST replaces the top's as well,
# in the reset run.
CHECK_STAGE_NETLIST ?=
CHECK_TOP_NETLIST ?=

ifneq ($(CHECK_TOP_NETLIST),)
RESET_X_DESIGN := $(CHECK_TOP_NETLIST) $(CHECK_STAGE_NETLIST)
else ifneq ($(CHECK_STAGE_NETLIST),)
RESET_X_DESIGN := $(TOP_OWN_RTL) $(CHECK_STAGE_NETLIST)
else
RESET_X_DESIGN := $(UNIT_RTL)
endif
LATENCY_DESIGN := $(if $(CHECK_STAGE_NETLIST),$(TOP_OWN_RTL) $(CHECK_STAGE_NETLIST),$(UNIT_RTL))

# Unknown values after reset
RESET_X_DIR := $(CHECK_DIR)/reset_x

check-reset-x: $(KIT_MODELS)
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' $(MEMORY_MODELS) $(RESET_X_DESIGN) $(CHECK_PACKETS) tests/cases/reset_xcheck_tb.sv \
	    > $(RESET_X_DIR)/sources.f
	$(call run_sim,reset_xcheck_tb,$(RESET_X_DIR)/sources.f,$(RESET_X_DIR)/sim.log,600,$(RTL_INC),$(KIT_MODELS))
	@scripts/reset_xcheck $(RESET_X_DIR)/sim.log

# Reset assertion
# What the reset synchronizers' outputs reach in the top's synthesized netlist
RESET_NETLIST ?= $(TOP_DIR)/1_synth.v

check-reset-assertion: $(RESET_NETLIST) $(STAGE_DIR)/emlu_stage.lef
	$(call run_pnr,scripts/reset_assertion,$(CHECK_DIR)/reset_assertion.log,\
	    RESET_NETLIST=$(RESET_NETLIST) RESET_LEFS='$(LEF_FILES) $(STAGE_DIR)/emlu_stage.lef' RESET_PIN=rst_n)
	@grep -E '^(reset|CHECK)' $(CHECK_DIR)/reset_assertion.log

# Fixed latencies
LATENCY_DIR := $(CHECK_DIR)/latency

check-latency: $(KIT_MODELS)
	@mkdir -p $(LATENCY_DIR)
	@printf '%s\n' $(MEMORY_MODELS) $(LATENCY_DESIGN) $(CHECK_PACKETS) tests/cases/latency_tb.sv \
	    > $(LATENCY_DIR)/sources.f
	$(call run_sim,latency_tb,$(LATENCY_DIR)/sources.f,$(LATENCY_DIR)/sim.log,600,$(RTL_INC),$(KIT_MODELS))
	@scripts/latency $(LATENCY_DIR)/sim.log

# Scan shift
# The chains of SCAN_STAGE_NETLIST are shifted through alone, or, once
# SCAN_TOP_NETLIST is given, the top's chains through both netlists. The
# lengths and inversions come from the netlists.
SCAN_STAGE_NETLIST ?= $(STAGE_DIR)/3_place.v
SCAN_TOP_NETLIST ?=
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_BENCH := $(if $(SCAN_TOP_NETLIST),scan_shift_top_tb,scan_shift_stage_tb)

check-scan: $(KIT_MODELS)
	@mkdir -p $(SCAN_DIR)
	@scripts/scan_shift trace $(SCAN_DIR)/chains.f $(SCAN_TOP_NETLIST) $(SCAN_STAGE_NETLIST)
	@{ printf '%s\n' $(MEMORY_MODELS) $(SCAN_TOP_NETLIST) $(SCAN_STAGE_NETLIST) \
	    tests/cases/scan_shift_checker.sv tests/cases/$(SCAN_BENCH).sv; cat $(SCAN_DIR)/chains.f; } \
	    > $(SCAN_DIR)/sources.f
	$(call run_sim,$(SCAN_BENCH),$(SCAN_DIR)/sources.f,$(SCAN_DIR)/sim.log,600,,$(KIT_MODELS))
	@scripts/scan_shift judge $(SCAN_DIR)/sim.log

# Design targets of the layouts
# The partition is read with the kit's views, the top with the partition's
# abstract as well. TARGETS_TOP_DEF is left out until the top is laid out.
TARGETS_STAGE_DEF ?= $(STAGE_DIR)/3_place.def
TARGETS_TOP_DEF ?=
TARGETS_TOP_LEF ?= $(STAGE_DIR)/emlu_stage.lef
TARGETS_DIR := $(CHECK_DIR)/targets

check-targets: targets-stage $(if $(TARGETS_TOP_DEF),targets-top)

targets-stage:
	$(call run_pnr,scripts/design_targets,$(TARGETS_DIR)/emlu_stage.log,\
	    TARGETS_LEVEL=emlu_stage TARGETS_DEF=$(TARGETS_STAGE_DEF))
	@grep -E '^(targets|CHECK)' $(TARGETS_DIR)/emlu_stage.log

targets-top: export LEF_FILES := $(LEF_FILES) $(TARGETS_TOP_LEF)
targets-top:
	$(call run_pnr,scripts/design_targets,$(TARGETS_DIR)/emlu_top.log,\
	    TARGETS_LEVEL=emlu_top TARGETS_DEF=$(TARGETS_TOP_DEF))
	@grep -E '^(targets|CHECK)' $(TARGETS_DIR)/emlu_top.log

# Flat timing
# The final netlists of both levels and the parasitics that each level's
# sign-off run extracted, the partition's read into each of its eight
# places. One session for each mode.
FLAT_TOP_NETLIST ?= $(TOP_DIR)/6_repair.v
FLAT_STAGE_NETLIST ?= $(STAGE_DIR)/5_route.v
FLAT_TOP_SPEF ?= $(TOP_SIGNOFF_DIR)/parasitics/SS.spef
FLAT_STAGE_SPEF ?= $(STAGE_SIGNOFF_DIR)/parasitics/SS.spef
FLAT_DIR := $(CHECK_DIR)/flat
FLAT_RUNS := flat-timing-func flat-timing-shift

check-flat-timing: $(FLAT_RUNS)

$(FLAT_RUNS): export FLAT_TOP_NETLIST := $(FLAT_TOP_NETLIST)
$(FLAT_RUNS): export FLAT_STAGE_NETLIST := $(FLAT_STAGE_NETLIST)
$(FLAT_RUNS): export FLAT_TOP_SPEF := $(FLAT_TOP_SPEF)
$(FLAT_RUNS): export FLAT_STAGE_SPEF := $(FLAT_STAGE_SPEF)
$(FLAT_RUNS): flat-timing-%:
	$(call run_pnr,scripts/flat_timing,$(FLAT_DIR)/$*.log,FLAT_MODE=$* FLAT_SDC=constraints/emlu_top_$*.sdc)
	@grep -E '^(flat|CHECK)' $(FLAT_DIR)/$*.log

# Static drop of the top's grid, each partition's current spread over its area
IR_TOP_DEF ?= $(TOP_DIR)/6_repair.def
IR_STAGE_REPORT ?= $(STAGE_SIGNOFF_DIR)/report.json

check-ir-estimate:
	@mkdir -p $(CHECK_DIR)
	@scripts/ir_estimate --def $(IR_TOP_DEF) --lef $(STAGE_DIR)/emlu_stage.lef --config $(TOP_CONFIG) \
	    --stage-report $(IR_STAGE_REPORT) --setrc $(PLATFORM_DIR)/setRC.tcl \
	    --tech-lef $(KIT_LEF)/asap7_tech_1x_201209.lef | tee $(CHECK_DIR)/ir_estimate.log

# The sign-off ir check of the routed top with every partition at 1 uW: the drop of the top's
# own cells alone (signoff/emlu_top_cells.toml)
IR_TOP_CELLS_DIR ?= $(BUILD)/signoff_top_cells$(G)

ir-top-cells: $(TOP_GDS) $(TOP_DIR)/6_repair.def
	signoff run signoff/emlu_top_cells$(G).toml --only ir -j 2 --out $(IR_TOP_CELLS_DIR)

# Both loads on the top's grid: the top's own cells' drop from that run plus the estimate of
# the partitions' spread current, against the per-rail share on each net. It reads the estimate
# only once the estimate has finished, whatever its own verdict.
check-ir-budget:
	@mkdir -p $(CHECK_DIR)
	@status=0; scripts/ir_estimate --def $(IR_TOP_DEF) --lef $(STAGE_DIR)/emlu_stage.lef --config $(TOP_CONFIG) \
	    --stage-report $(IR_STAGE_REPORT) --setrc $(PLATFORM_DIR)/setRC.tcl \
	    --tech-lef $(KIT_LEF)/asap7_tech_1x_201209.lef > $(CHECK_DIR)/ir_budget_estimate.log || status=$$?; \
	    if [ $$status -gt 1 ]; then cat $(CHECK_DIR)/ir_budget_estimate.log; exit $$status; fi
	@scripts/ir_budget --top-cells $(IR_TOP_CELLS_DIR)/report.json --name emlu_top$(G)-top-cells --def $(IR_TOP_DEF) \
	    --estimate $(CHECK_DIR)/ir_budget_estimate.log | tee $(CHECK_DIR)/ir_budget.log

# Where the sign-off ir check's drop lies: its terminals, the worst other node, the
# drop along that node's row and the current on the M7 straps over the partition
# nearest to it, for each net, read from the check's own voltage and current files
IR_DIR ?= $(TOP_SIGNOFF_DIR)/ir
IR_SUPPLY ?= 0.7    # the typical corner's supply, from which the ir check counts its percentages

ir-profile:
	@mkdir -p $(CHECK_DIR)
	@for net in VDD VSS; do \
	    scripts/ir_profile --ir $(IR_DIR) --def $(IR_TOP_DEF) --lef $(STAGE_DIR)/emlu_stage.lef \
	        --net $$net --supply $(IR_SUPPLY) > $(CHECK_DIR)/ir_profile_$$net.log \
	        || { cat $(CHECK_DIR)/ir_profile_$$net.log; exit 1; }; \
	    cat $(CHECK_DIR)/ir_profile_$$net.log; \
	done

# Hold buffers of the routed levels
# Each level's hold buffers by the kind of path they sit on, timed with its
# functional SDC at SS and FF. Without a SPEF the wires are extracted from the
# database.
.PHONY: check-hold-count hold-count-stage hold-count-top
HOLD_STAGE_DB ?= $(STAGE_DIR)/5_route.odb
HOLD_TOP_DB ?= $(TOP_DIR)/6_repair.odb
HOLD_STAGE_SDC ?= constraints/emlu_stage_func.sdc
HOLD_TOP_SDC ?= constraints/emlu_top_func.sdc
HOLD_STAGE_SPEF ?=
HOLD_TOP_SPEF ?=
HOLD_TOP_VIEWS ?= $(STAGE_DIR)
HOLD_DIR := $(CHECK_DIR)/hold

check-hold-count: hold-count-stage hold-count-top

hold-count-stage:
	$(call run_pnr,scripts/hold_count,$(HOLD_DIR)/emlu_stage.log,HOLD_LEVEL=emlu_stage HOLD_DB=$(HOLD_STAGE_DB) \
	    HOLD_SDC=$(HOLD_STAGE_SDC) HOLD_SPEF=$(HOLD_STAGE_SPEF) HOLD_PATHS=$(HOLD_DIR)/emlu_stage.paths \
	    HOLD_VIEWS_SS='$(STAGE_MACRO_LIBERTY)' HOLD_VIEWS_FF='$(STAGE_MACRO_LIBERTY)')
	@grep -E '^(hold|CHECK)' $(HOLD_DIR)/emlu_stage.log

hold-count-top:
	$(call run_pnr,scripts/hold_count,$(HOLD_DIR)/emlu_top.log,HOLD_LEVEL=emlu_top HOLD_DB=$(HOLD_TOP_DB) \
	    HOLD_SDC=$(HOLD_TOP_SDC) HOLD_SPEF=$(HOLD_TOP_SPEF) HOLD_PATHS=$(HOLD_DIR)/emlu_top.paths \
	    HOLD_VIEWS_SS=$(HOLD_TOP_VIEWS)/emlu_stage_SS.lib HOLD_VIEWS_FF=$(HOLD_TOP_VIEWS)/emlu_stage_FF.lib)
	@grep -E '^(hold|CHECK)' $(HOLD_DIR)/emlu_top.log

# Partition testbench on netlists
# The partition's own bench, with its three runs on the synthesized and on
# the routed netlist. Each run leaves a log and the verdict reads all six.
GATESIM_STAGE_SYNTH ?= $(STAGE_DIR)/1_synth.v
GATESIM_STAGE_ROUTE ?= $(STAGE_DIR)/5_route.v
GATESIM_STAGE_DIR := $(CHECK_DIR)/gatesim_stage
GATESIM_STAGE_PERIOD := $(if $(G),0.869,0.943)
GATESIM_STAGE_RUNS := $(foreach netlist,synth route,$(foreach test,traffic writes reset,gatesim-stage-$(netlist)-$(test)))
gatesim_stage_traffic := +test=traffic +seed=1 +stage=0
gatesim_stage_writes := +test=writes +seed=2 +stage=5
gatesim_stage_reset := +test=reset +seed=3 +stage=7

.PHONY: gatesim-stage-bench $(GATESIM_STAGE_RUNS)

gatesim-stage-bench: $(GATESIM_STAGE_RUNS)
	@scripts/gatesim_stage $(patsubst gatesim-stage-%,$(GATESIM_STAGE_DIR)/%.log,$(GATESIM_STAGE_RUNS))

$(GATESIM_STAGE_RUNS): gatesim-stage-%: $(KIT_MODELS)
	@mkdir -p $(GATESIM_STAGE_DIR)
	@printf '%s\n' $(MEMORY_MODELS) $(if $(filter synth-%,$*),$(GATESIM_STAGE_SYNTH),$(GATESIM_STAGE_ROUTE)) \
	    tb/emlu_model.sv tb/emlu_stage_tb.sv $(gatesim_stage_$(lastword $(subst -, ,$*))) \
	    +period_ns=$(GATESIM_STAGE_PERIOD) > $(GATESIM_STAGE_DIR)/$*.f
	$(call run_sim,emlu_stage_tb,$(GATESIM_STAGE_DIR)/$*.f,$(GATESIM_STAGE_DIR)/$*.log,600,$(RTL_INC),$(KIT_MODELS))

# The deck on the whole die
# On a die of more than 36 windows of 10 um the sign-off drc check runs the deck on a draw of
# them; make drc-seed-LEVEL-N runs it alone with --seed N (each in its own folder), and
# check-drc-windows lists the windows that those runs checked and fails while any is left.
.PHONY: check-drc-windows check-drc-windows-stage check-drc-windows-top
DRC_SEED_JOBS ?= 2
DRC_STAGE_RUNS ?= $(wildcard $(STAGE_SIGNOFF_DIR)) $(shell ls -d $(BUILD)/drc_stage$(G)_seed* 2>/dev/null | sort -V)
DRC_TOP_RUNS ?= $(wildcard $(TOP_SIGNOFF_DIR)) $(shell ls -d $(BUILD)/drc_top$(G)_seed* 2>/dev/null | sort -V)

drc-seed-stage-%:
	signoff run $(STAGE_CONFIG) --only drc --seed $* -j $(DRC_SEED_JOBS) --out $(BUILD)/drc_stage$(G)_seed$*

drc-seed-top-%:
	signoff run $(TOP_CONFIG) --only drc --seed $* -j $(DRC_SEED_JOBS) --out $(BUILD)/drc_top$(G)_seed$*

check-drc-windows: check-drc-windows-stage check-drc-windows-top

check-drc-windows-stage:
	@mkdir -p $(CHECK_DIR)
	@scripts/drc_windows --gds $(STAGE_DIR)/emlu_stage.gds --top emlu_stage $(DRC_STAGE_RUNS) \
	    | tee $(CHECK_DIR)/drc_windows_stage.log

check-drc-windows-top:
	@mkdir -p $(CHECK_DIR)
	@scripts/drc_windows --gds $(TOP_DIR)/emlu_top.gds --top emlu_top $(DRC_TOP_RUNS) \
	    | tee $(CHECK_DIR)/drc_windows_top.log
