# Whole sign-off from the committed sources
#
# make signoff-grade signs off one grade (GRADE): the partition, the base top and the ECO revision
# to GDS, the sign-off command at each level, then the project's own checks on the routed
# netlists. make signoff-1060 and signoff-1150 name the grade. make signoff is the release run:
# the 1.15 GHz grade whole, and the 1.06 GHz grade's routed DEFs rebuilt and compared by content
# with those of its release (runs/release_1_1.md5), which stand signed off by run release-1.1.

.PHONY: signoff signoff-grade signoff-1060 signoff-1150 check-release-1-1

# The partition's run goes first, because the top's levels check reads it. The base top's
# and the revision's runs then go side by side (8 and 4 cores, about 2.5 hours together;
# one after the other they took over four), and each records its figures in runs/, with the
# top's ir check on its own cells alone beside them (2 cores). The project's own checks run
# even when a sign-off run fails, and the target then fails.
signoff-grade:
	$(MAKE) signoff-stage SIGNOFF_RECORD=--record
	status=0; \
	$(MAKE) -k -j3 signoff-top signoff-eco ir-top-cells SIGNOFF_RECORD=--record || status=1; \
	$(MAKE) -k checks check-flat-timing check-flat-timing-eco check-ir-budget check-hold-count \
	    check-eco-cells check-eco-clock equiv-eco check-eco-budgets gatesim-stage-bench handoff \
	    CHECK_STAGE_NETLIST=$(STAGE_DIR)/5_route.v TARGETS_STAGE_DEF=$(STAGE_DIR)/5_route.def \
	    TARGETS_TOP_DEF=$(TOP_DIR)/6_repair.def \
	    SCAN_STAGE_NETLIST=$(STAGE_DIR)/5_route.v SCAN_TOP_NETLIST=$(TOP_DIR)/6_repair.v || status=1; \
	exit $$status

signoff-1060:
	$(MAKE) GRADE=1060 signoff-grade

signoff-1150:
	$(MAKE) GRADE=1150 signoff-grade

# The 1.06 GHz grade's routed DEFs, rebuilt from these sources, against the MD5 sums of release
# 1.1's (run release-1.1). A difference fails, and the grade would then need its own whole runs.
RELEASE_1_1_SUMS := runs/release_1_1.md5

check-release-1-1:
	$(MAKE) GRADE=1060 route-stage repair-top $(BUILD)/emlu_top_eco/7_result_north.def
	@grep -v "^#" $(RELEASE_1_1_SUMS) | (cd $(BUILD) && md5sum --strict -c -)

# The release run: the 1.06 GHz grade's DEFs first, since they take minutes, then the 1.15 GHz
# grade whole
signoff:
	status=0; \
	$(MAKE) check-release-1-1 || status=1; \
	$(MAKE) signoff-1150 || status=1; \
	exit $$status
