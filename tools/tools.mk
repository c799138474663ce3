# Tool commands and the rules that call them, included by the Makefile

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_SCRIPT := tools/synth.tcl
comma := ,
space := $(subst x, ,x)
SYNTH_VERSION = $(shell $(SYNTH) --version 2>&1 | head -1)
PNR_VERSION = $(shell $(PNR) --version 2>&1 | head -1)
EQUIV_VERSION = $(shell $(EQUIV) --version 2>&1 | head -1)
EQUIV_JOB := tools/eqcheck.job
ECO_EQUIV_JOB := tools/eqcheck_eco.job

# Synthesis
# $(call run_synth,TOP,FILES,SDC,NETLIST,BLACKBOXES,LIBERTY) writes NETLIST,
# its reports beside it, and the stages that guide the equivalence checker.
# LIBERTY adds views of black boxes after the kit's. SDC files may source the
# sign-off command's helper from /opt/signoff.
define run_synth
@mkdir -p $(dir $(4))
@rm -rf $(4:.v=.stages)
@echo "synthesis: $(1) -> $(4)"
@SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_INC='$(RTL_INC)' SYNTH_BLACKBOX='$(5)' SYNTH_SDC='$(3)' \
    SYNTH_OUT='$(4)' SYNTH_STAGES='$(4:.v=.stages)' SYNTH_THREADS='$(SYNTH_THREADS)' \
    SYNTH_LIBS='$(LIBERTY_SS) $(MACRO_LIBERTY) $(6)' \
    $(SYNTH) $(SYNTH_SCRIPT) > $(4:.v=.log) 2>&1 || { tail -20 $(4:.v=.log); exit 1; }
@grep -E 'FLOW-040|PROOF-001' $(4:.v=.log) || true
endef

# Layout
# $(call run_pnr,SCRIPT,LOG,ENVIRONMENT) runs one layout script in a session
# of its own; the script's error ends the session with a non-zero exit.
define run_pnr
@mkdir -p $(dir $(2))
@echo "layout: $(1) $(3) -> $(2)"
@$(3) FLOW_HOOKS=tools/hooks $(PNR) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# Checks that read a layout
# $(call run_pnr_check,SCRIPT,LOG,ENVIRONMENT) also shows the check's verdict.
define run_pnr_check
@mkdir -p $(dir $(2))
@echo "check: $(1) $(3) -> $(2)"
@$(3) $(PNR) -exit $(1) > $(2) 2>&1 || { grep -E '^(FAULT|ok|note|Error)' $(2); exit 1; }
@grep -E '^(FAULT|ok|note|chain)|targets met' $(2)
endef

# Equivalence
# $(call run_equiv,TOP,RTL,NETLIST,STAGES,FOLDER,BLACKBOXES) proves NETLIST
# equal to the RTL with scan_en held low and black boxes compared at their
# pins. The scan outputs are taken off both sides, because the RTL ties them
# low and the layout stitches the chains to them. The checker refuses linked
# paths and inputs in its working folder, so it runs in the folder's real path
# with its inputs one folder below.
define run_equiv
@echo "equivalence: $(3) against the RTL of $(1) -> $(5)"
@rm -rf $(5) && mkdir -p $(5)/inputs
@$(SYNTH) ref --top $(1) $(foreach lib,$(LIBERTY_SS) $(MACRO_LIBERTY),--lib $(lib)) -I $(RTL_INC) \
    $(foreach box,$(6),--blackbox $(box)) --remove-port scan_out -o $(5)/inputs/reference.v $(2) \
    > $(5)/reference.log 2>&1 || { tail -20 $(5)/reference.log; exit 1; }
@sed -z -E -e 's/(module $(1) \([^;]*)\<scan_out,[[:space:]]*/\1/' \
    -e 's/(module $(1) \([^;]*),[[:space:]]*scan_out\)/\1)/' \
    -e 's/\n( *)output( \[[0-9:]+\])? scan_out;/\n\1wire\2 scan_out;/' $(3) > $(5)/inputs/netlist.v
@cp -r $(4) $(5)/inputs/stages
@sed -e 's|@TOP@|$(1)|g' \
    -e "s|@LIBS@|$(subst $(space),$(comma) ,$(strip $(foreach lib,$(LIBERTY_SS) $(MACRO_LIBERTY),'$(lib)')))|" \
    $(EQUIV_JOB) > $(5)/job.yaml
@cd $$(realpath $(5)) && $(EQUIV) --config job.yaml > check.log 2>&1 || { tail -30 check.log; exit 1; }
@grep -o 'Verdict: [A-Z-]*[^:]*' $(5)/check.log
@touch $(5)/pass
endef

# Simulation
# $(call run_sim,TOP,LIST,LOG,SECONDS,INCLUDES,LIBRARIES) compiles and runs a
# bench in four states with the cells' delays and timing checks off, on one
# thread. LIST holds source files and plusargs, INCLUDES the include folders,
# and LIBRARIES the cell models, whose modules are taken only where used. The
# exit status goes to LOG.status instead of stopping make, so that the check
# reading LOG gives the verdict. A run past SECONDS is stopped (status 124).
define run_sim
@mkdir -p $(dir $(3))
@rm -f $(3) $(3).status
@echo "simulation: $(1) -> $(3)"
@{ timeout $(4) $(SIM) sim -f $(2) $(addprefix -I ,$(5)) $(addprefix -v ,$(6)) --top $(1) \
    -nospecify --threads 1 --build-threads 1 > $(3) 2>&1 && echo 0 || echo $$?; } > $(3).status
endef
