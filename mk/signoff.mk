# Whole sign-off of every level from the committed sources: the partition, the
# base top and the ECO revision to GDS, the sign-off command at each level,
# then the project's own checks on the routed netlists

.PHONY: signoff

# The partition's run goes first, because the top's levels check reads it. The base top's
# and the revision's runs then go side by side (8 and 4 cores, about 2.5 hours together;
# one after the other they took over four), and each records its figures in runs/, with the
# top's ir check on its own cells alone beside them (2 cores). The project's own checks run
# even when a sign-off run fails, and the target then fails.
signoff:
	$(MAKE) signoff-stage SIGNOFF_RECORD=--record
	status=0; \
	$(MAKE) -k -j3 signoff-top signoff-eco ir-top-cells SIGNOFF_RECORD=--record || status=1; \
	$(MAKE) -k checks check-flat-timing check-ir-budget check-hold-count \
	    check-eco-cells check-eco-clock equiv-eco check-eco-budgets gatesim-stage-bench handoff \
	    CHECK_STAGE_NETLIST=$(STAGE_DIR)/5_route.v TARGETS_STAGE_DEF=$(STAGE_DIR)/5_route.def \
	    TARGETS_TOP_DEF=$(TOP_DIR)/6_repair.def \
	    SCAN_STAGE_NETLIST=$(STAGE_DIR)/5_route.v SCAN_TOP_NETLIST=$(TOP_DIR)/6_repair.v || status=1; \
	exit $$status
