# Back end on OpenROAD-flow-scripts: clock tree, routing, fill, GDS and sign-off
# The back end has its own ORFS work area, started from a copy of the placed design, so it never writes
# into the placement's results.

BACKEND := build/backend
BACKEND_RESULTS := $(BACKEND)/results/asap7/issue_unit/base
BACKEND_LOGS := $(BACKEND)/logs/asap7/issue_unit/base
BACKEND_REPORTS := $(BACKEND)/reports/asap7/issue_unit/base
SIGNOFF_JOBS ?= 8

# Stage settings
# The tree is repaired by our own hook after the SDC is read again with the tree built, so the stock repair
# inside the CTS step is skipped. The tree builder treats the clock gates as macro sinks and balances them
# against the free-running registers, so the registers behind the gates still come about 225 ps after the
# free-running ones at the fast corner, level balancing or not. Repair after global route is skipped for
# now, because with that skew its hold phase made 10 passes in 4 minutes.
BACKEND_ARGS := $(ORFS_ARGS) WORK_HOME=$(CURDIR)/$(BACKEND) \
	BACKEND_SDC=$(CURDIR)/constraints/issue_unit.sdc \
	PRE_CTS_TCL=$(CURDIR)/flow/scripts/cts.tcl \
	POST_CTS_TCL=$(CURDIR)/flow/scripts/cts_repair.tcl \
	SKIP_CTS_REPAIR_TIMING=1 \
	CTS_ARGS="-sink_clustering_enable -repair_clock_nets -balance_levels" \
	SETUP_SLACK_MARGIN=10 HOLD_SLACK_MARGIN=15 \
	SKIP_INCREMENTAL_REPAIR=1 \
	POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/scripts/route.tcl \
	PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/scripts/final_rc.tcl
BACKEND_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(BACKEND_ARGS)

.PHONY: cts route final gds signoff views backend-step

cts: $(BACKEND_RESULTS)/4_cts.odb
route: $(BACKEND_RESULTS)/5_route.odb
final: $(BACKEND_RESULTS)/6_final.odb
gds: $(BACKEND_RESULTS)/6_final.gds
signoff: build/signoff-full/report.json

# One or more ORFS steps in the back end's work area, e.g. make backend-step STEPS=do-5_1_grt
backend-step:
	$(BACKEND_ORFS) $(STEPS)

# Placed design
$(BACKEND_RESULTS)/3_place.odb: $(FLOW_BUILD)/3_place.odb
	@mkdir -p $(@D)
	cp -p $(ORFS_RESULTS)/3_place.sdc $(BACKEND_RESULTS)/3_place.sdc
	cp -p $< $@

# Clock tree
$(BACKEND_RESULTS)/4_cts.odb: $(BACKEND_RESULTS)/3_place.odb flow/scripts/cts.tcl flow/scripts/cts_repair.tcl \
	  $(wildcard constraints/*.sdc)
	$(BACKEND_ORFS) do-4_1_cts do-4_cts
	grep -E "^(tns|wns|worst slack)|Clock .* skew" $(BACKEND_REPORTS)/4_cts_final.rpt 2>/dev/null || true

# Global route
# The stock step stops on any overflow left after its congestion iterations.
$(BACKEND_RESULTS)/5_1_grt.odb: $(BACKEND_RESULTS)/4_cts.odb flow/scripts/route.tcl
	$(BACKEND_ORFS) do-5_1_grt
	test -s $(BACKEND_REPORTS)/grt_timing.rpt

# Detailed route and fill cells
$(BACKEND_RESULTS)/5_route.odb: $(BACKEND_RESULTS)/5_1_grt.odb
	$(BACKEND_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Metal fill and final reports
$(BACKEND_RESULTS)/6_final.odb: $(BACKEND_RESULTS)/5_route.odb flow/scripts/final_rc.tcl
	$(BACKEND_ORFS) do-finish

# Stream out
$(BACKEND_RESULTS)/6_final.gds: $(BACKEND_RESULTS)/6_final.odb
	$(BACKEND_ORFS) do-gds

# Timing views of the block, one session a corner
views: $(BACKEND_RESULTS)/6_final.gds
	$(BACKEND_ORFS) do-generate_abstract CORNERS=slow
	cp $(BACKEND_RESULTS)/issue_unit.lib $(BACKEND_RESULTS)/issue_unit_slow.lib
	$(BACKEND_ORFS) do-generate_abstract CORNERS=fast
	cp $(BACKEND_RESULTS)/issue_unit.lib $(BACKEND_RESULTS)/issue_unit_fast.lib

# Full sign-off, both modes and both corners on extracted parasitics
build/signoff-full/report.json: $(BACKEND_RESULTS)/6_final.gds $(ORFS_RESULTS)/1_2_yosys.v signoff/issue_unit.toml
	signoff run signoff/issue_unit.toml -j $(SIGNOFF_JOBS) --out build/signoff-full
