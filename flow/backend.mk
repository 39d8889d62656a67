# Back end on OpenROAD-flow-scripts: clock tree, routing, fill, GDS and sign-off
# The back end has its own ORFS work area, started from a copy of the placed design, so it never writes
# into the placement's results.

BACKEND := build/backend
BACKEND_RESULTS := $(BACKEND)/results/asap7/issue_unit/base
BACKEND_LOGS := $(BACKEND)/logs/asap7/issue_unit/base
BACKEND_REPORTS := $(BACKEND)/reports/asap7/issue_unit/base
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv, the figures that the check "record" holds later runs to
SIGNOFF_FLAGS ?=

# Stage settings
# The tree is repaired by our own hook after the SDC is read again with the tree built, so the stock repair
# inside the CTS step is skipped. Each SRAM gets its own clock buffer beside a register leaf (cts_repair.tcl).
# Leaf clusters span at most 25 um and 20 sinks. The builder's own choice, 50 um and 30 sinks, gave the
# 512 header output registers 28 leaves whose far registers came up to 68 ps after the mean arrival of the
# port registers at SS (run P).
# Global routing repairs again on its own parasitics: long, high-fanout nets that the placement estimate
# priced low came out up to 180 ps slower once routed. Its slew repair keeps 20% below the limit, because
# detailed routing and the ECO's reroute added up to 10% to the slew of long nets (run P: 8 pins at 353.6 ps
# against 320 ps at SS).
BACKEND_ARGS := $(ORFS_ARGS) WORK_HOME=$(CURDIR)/$(BACKEND) \
	BACKEND_SDC=$(CURDIR)/constraints/issue_unit.sdc \
	PRE_CTS_TCL=$(CURDIR)/flow/scripts/cts.tcl \
	POST_CTS_TCL=$(CURDIR)/flow/scripts/cts_repair.tcl \
	SKIP_CTS_REPAIR_TIMING=1 \
	CTS_ARGS="-sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 25 -repair_clock_nets -balance_levels" \
	SETUP_SLACK_MARGIN=10 HOLD_SLACK_MARGIN=15 SLEW_MARGIN=20 CAP_MARGIN=10 \
	POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/scripts/route.tcl \
	PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/scripts/final_rc.tcl
BACKEND_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(BACKEND_ARGS)

.PHONY: cts route eco final gds signoff backend-step

cts: $(BACKEND_RESULTS)/4_cts.odb
route: $(BACKEND_RESULTS)/5_3_fillcell.odb
eco: $(BACKEND_RESULTS)/5_route.odb
final: $(BACKEND_RESULTS)/6_final.odb
gds: $(BACKEND_RESULTS)/6_final.gds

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
	  flow/scripts/scan_reorder.tcl flow/scripts/scan_order.py \
	  $(wildcard constraints/*.sdc)
	$(BACKEND_ORFS) do-4_1_cts do-4_cts
	grep -E "^(tns|wns|worst slack)|Clock .* skew" $(BACKEND_REPORTS)/4_cts_final.rpt 2>/dev/null || true

# Global route
# The stock step stops on any overflow left after its congestion iterations.
$(BACKEND_RESULTS)/5_1_grt.odb: $(BACKEND_RESULTS)/4_cts.odb flow/scripts/route.tcl
	$(BACKEND_ORFS) do-5_1_grt
	test -s $(BACKEND_REPORTS)/grt_timing.rpt

# Detailed route and fill cells
$(BACKEND_RESULTS)/5_3_fillcell.odb: $(BACKEND_RESULTS)/5_1_grt.odb
	$(BACKEND_ORFS) do-5_2_route do-5_3_fillcell

# Timing and electrical ECO on the routed database (ECO=1, the default), in five sessions, each saving its
# result: extraction of the routed wires (eco_extract.tcl, 5_4_eco.spef), repair with the changed nets left
# unrouted and given new guides (eco.tcl, 5_4_eco.odb), detailed route of every net within its guides, with
# fill (eco_route.tcl, 5_4_eco_route.odb), threshold swaps on the worst paths of the rerouted database,
# which leave every wire in place (eco_vt.tcl, 5_4_eco_vt.odb), and a repair of the endpoints still under
# small margins on its extraction, which routes only the nets it changed (eco_fix.tcl, 5_route.odb).
# With ECO=0 the routed database goes on unchanged.
ECO ?= 1
ECO_RUN = $(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2) \
	ECO_REPORT=$(CURDIR)/$(BACKEND_REPORTS)/5_4_eco.rpt

$(BACKEND_RESULTS)/5_4_eco.spef: $(BACKEND_RESULTS)/5_3_fillcell.odb flow/scripts/eco_extract.tcl
	$(BACKEND_ORFS) do-5_route.sdc
	$(call ECO_RUN,eco_extract,5_4_eco_extract) ECO_IN=5_3_fillcell.odb ECO_SPEF=$(CURDIR)/$@

$(BACKEND_RESULTS)/5_4_eco.odb: $(BACKEND_RESULTS)/5_4_eco.spef flow/scripts/eco.tcl flow/scripts/port_skew_lib.tcl \
	  flow/scripts/spef_drop_nets.py
	$(call ECO_RUN,eco,5_4_eco_repair) ECO_IN=5_3_fillcell.odb ECO_OUT=5_4_eco.odb ECO_SPEF=$(CURDIR)/$<

ifeq ($(ECO),1)
$(BACKEND_RESULTS)/5_4_eco_route.odb: $(BACKEND_RESULTS)/5_4_eco.odb flow/scripts/eco_route.tcl
	$(call ECO_RUN,eco_route,5_4_eco_route) ECO_IN=5_4_eco.odb ECO_OUT=5_4_eco_route.odb

$(BACKEND_RESULTS)/5_4_eco_vt.odb: $(BACKEND_RESULTS)/5_4_eco_route.odb flow/scripts/eco_vt.tcl
	$(call ECO_RUN,eco_vt,5_4_eco_vt) ECO_IN=5_4_eco_route.odb ECO_OUT=5_4_eco_vt.odb \
	  ECO_SPEF=$(CURDIR)/$(BACKEND_RESULTS)/5_4_eco_routed.spef

# The last repair runs again, up to four times, while its router stops on a pin without an access point
# (DRT-1231); each run routes the nets of the cells named so far again as well. The pins found stay listed in
# the build folder, so a later run of this step on the same routed database starts with them (a clean build
# starts with none).
ECO_FIX_ARGS = ECO_IN=5_4_eco_vt.odb ECO_OUT=5_route.odb ECO_SPEF=$(CURDIR)/$(BACKEND_RESULTS)/5_4_eco_routed.spef \
	ECO_FIX_SPEF=$(CURDIR)/$(BACKEND_RESULTS)/5_4_eco_fixed.spef ECO_FIX_ACCESS=$(CURDIR)/$(BACKEND_RESULTS)/5_4_eco_fix_access.txt
$(BACKEND_RESULTS)/5_route.odb: $(BACKEND_RESULTS)/5_4_eco_vt.odb flow/scripts/eco_fix.tcl flow/scripts/spef_drop_nets.py
	$(call ECO_RUN,eco_fix,5_4_eco_fix_pick) ECO_FIX_PHASE=pick $(ECO_FIX_ARGS)
	touch $(BACKEND_RESULTS)/5_4_eco_fix_access.txt
	for attempt in 1 2 3 4; do \
	  $(call ECO_RUN,eco_fix,5_4_eco_fix_$$attempt) ECO_FIX_PHASE=repair $(ECO_FIX_ARGS) && break; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(BACKEND_LOGS)/5_4_eco_fix_$$attempt.log \
	    | tail -n 1); \
	  if [ -z "$$pin" ] || [ $$attempt = 4 ]; then echo "ECO fix failed (attempt $$attempt)"; exit 1; fi; \
	  printf "ECO fix attempt %s: no access point at %s\n" $$attempt "$$pin"; printf "%s\n" "$$pin" >> $(BACKEND_RESULTS)/5_4_eco_fix_access.txt; \
	done
	test -s $(BACKEND_RESULTS)/5_route.odb
	cat $(BACKEND_REPORTS)/5_4_eco.rpt
else
$(BACKEND_RESULTS)/5_route.odb: $(BACKEND_RESULTS)/5_3_fillcell.odb
	$(BACKEND_ORFS) do-5_route.sdc
	$(BACKEND_ORFS) do-5_route
endif

# Metal fill and final reports
$(BACKEND_RESULTS)/6_final.odb: $(BACKEND_RESULTS)/5_route.odb flow/scripts/final_rc.tcl
	$(BACKEND_ORFS) do-finish

# Stream out
$(BACKEND_RESULTS)/6_final.gds: $(BACKEND_RESULTS)/6_final.odb
	$(BACKEND_ORFS) do-gds

# Power grid trial on the final database: the grid rebuilt in each variant of flow/scripts/grid_trial.tcl and
# the flow's static drop analysis on each, for comparison between variants (GRID_VARIANTS picks some)
GRID_VARIANTS ?= stock m7m8_10 m7m8m9_10 m56_2p7
.PHONY: grid-trial
grid-trial: $(BACKEND_RESULTS)/6_final.odb
	$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/grid_trial.tcl RUN_LOG_NAME_STEM=grid_trial \
	  GRID_ODB=6_final.odb GRID_VARIANTS="$(GRID_VARIANTS)" GRID_REPORT=$(CURDIR)/$(BACKEND_REPORTS)/grid_trial.rpt
	cat $(BACKEND_REPORTS)/grid_trial.rpt

# Sign-off: the sign-off command on the final layout (both modes, both corners, extracted parasitics), then
# the project's own checks on the final netlist and layout. Every step runs even after a failure, and the
# target fails if any step failed; build/ci/STEP.log keeps each step's output.
FINAL_ODB := $(BACKEND_RESULTS)/6_final.odb
FINAL_GDS := $(BACKEND_RESULTS)/6_final.gds
FINAL_V := $(BACKEND_RESULTS)/6_final.v
OWN := build/signoff-own

signoff: $(FINAL_GDS) $(ORFS_RESULTS)/1_2_yosys.v
	scripts/ci.sh signoff-run own-scan-shift own-scan-shift-fault own-xcheck own-floorplan own-slvt own-macros

.PHONY: signoff-run own-scan-shift own-scan-shift-fault own-xcheck own-floorplan own-slvt own-macros
# The step passes only on SIGNOFF PASS: the command itself also ends with status 0 on SIGNOFF OPEN, when every
# failing item stands in signoff/pending.
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D backend=$(BACKEND) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff-full \
	  | tee build/signoff-full.log
	grep -q "^SIGNOFF PASS" build/signoff-full.log

# Scan shift through every chain of the final netlist, and the same with one chain cut
own-scan-shift:
	scripts/scan_shift.sh $(FINAL_ODB) $(OWN)/scan

own-scan-shift-fault:
	! scripts/scan_shift.sh $(FINAL_ODB) $(OWN)/scan-cut --break

# Four-state reset simulation on the final netlist
own-xcheck:
	scripts/xcheck.sh $(OWN)/xcheck --netlist $(FINAL_V) --chains

# Floorplan, pins, macros, scan flops, layers and the utilization of the L
own-floorplan:
	CHECK_ODB=$(FINAL_ODB) START_ODB=$(FLOW_BUILD)/2_floorplan.odb openroad -exit -no_splash scripts/check_floorplan.tcl

# SLVT share of the cells, at most 25%
own-slvt:
	CHECK_ODB=$(FINAL_ODB) openroad -exit -no_splash scripts/check_slvt.tcl

# No 256x128 view in the final netlist or the GDS
own-macros:
	$(PYTHON_EXE) scripts/macro_list.py --platform $(FLOW_HOME)/platforms/asap7 --netlist $(FINAL_V) --gds $(FINAL_GDS)

# Layout picture of the final database, committed as runs/final.png
.PHONY: final-image
final-image: $(FINAL_ODB) flow/scripts/layout_image.tcl
	IMAGE_WIDTH=900 IMAGE_ODB=$(FINAL_ODB) IMAGE_PNG=$(CURDIR)/runs/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/scripts/layout_image.tcl
	test -s runs/final.png

# Worst slack of the plan's three timing risks on the final layout (report, not a check)
.PHONY: risk-paths
risk-paths: $(BACKEND_RESULTS)/6_final.odb flow/scripts/risk_paths.tcl
	$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/risk_paths.tcl RUN_LOG_NAME_STEM=risk_paths \
	  RISK_REPORT=$(CURDIR)/$(BACKEND_REPORTS)/risk_paths.rpt

# Clock arrival of the port registers against the mean, on any stage's database (report, not a check), e.g.
#   make port-skew PORT_SKEW_STAGE=4_cts            (parasitics estimated from placement)
#   make port-skew PORT_SKEW_STAGE=6_final PORT_SKEW_SPEF=6_final.spef
.PHONY: port-skew
PORT_SKEW_STAGE ?= 6_final
PORT_SKEW_SPEF ?=
PORT_SKEW_SDC ?= $(PORT_SKEW_STAGE).sdc
port-skew:
	$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/port_skew.tcl RUN_LOG_NAME_STEM=port_skew_$(PORT_SKEW_STAGE) \
	  PORT_SKEW_DB=$(PORT_SKEW_STAGE).odb PORT_SKEW_SDC=$(PORT_SKEW_SDC) \
	  PORT_SKEW_SPEF=$(if $(PORT_SKEW_SPEF),$(abspath $(BACKEND_RESULTS))/$(PORT_SKEW_SPEF)) \
	  PORT_SKEW_REPORT=$(CURDIR)/$(BACKEND_REPORTS)/port_skew_$(PORT_SKEW_STAGE).rpt

# Survey of the hold buffers and scan hops of a stage's database (report, not a check), e.g.
#   make hold-survey SURVEY_STAGE=4_cts SURVEY_STRIP=1     (the slack that the repair after the tree started from)
#   make hold-survey SURVEY_STAGE=6_final SURVEY_SPEF=6_final.spef
# Writes build/survey/STAGE_{summary.txt,hops.csv,buffers.csv}; scripts/hold_survey.py summarizes the hops.
.PHONY: hold-survey
SURVEY_STAGE ?= 6_final
SURVEY_SPEF ?=
SURVEY_STRIP ?= 0
SURVEY_TIMING ?= 1
SURVEY_TAG ?= $(SURVEY_STAGE)$(if $(filter 1,$(SURVEY_STRIP)),_stripped)
hold-survey:
	@mkdir -p build/survey
	$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/hold_survey.tcl RUN_LOG_NAME_STEM=hold_survey_$(SURVEY_TAG) \
	  SURVEY_DB=$(SURVEY_STAGE).odb SURVEY_STRIP=$(SURVEY_STRIP) SURVEY_TIMING=$(SURVEY_TIMING) \
	  SURVEY_SPEF=$(if $(SURVEY_SPEF),$(abspath $(BACKEND_RESULTS))/$(SURVEY_SPEF)) \
	  SURVEY_OUT=$(CURDIR)/build/survey/$(SURVEY_TAG)
	cat build/survey/$(SURVEY_TAG)_summary.txt

# The scan reorder on a database with a built tree, in its own session, writing nothing: it must pass, and its
# variant that leaves functional loads on the scan_out paths (SCAN_REORDER_FAULT=shared_tail) must stop on
# FLW 1413. Run on release 1.0's tree (whose chains are the placement's snake) with
#   make scan-order-check scan-order-fault SCAN_CHECK_DB=4_cts.odb BACKEND=<release 1.0's back end>
SCAN_CHECK_DB ?= 4_cts.odb
SCAN_CHECK_RUN = $(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/scan_order_check.tcl SCAN_CHECK_DB=$(SCAN_CHECK_DB)
.PHONY: scan-order-check scan-order-fault
scan-order-check:
	$(SCAN_CHECK_RUN) RUN_LOG_NAME_STEM=scan_order_check SCAN_CHECK_OUT=$(CURDIR)/build/scan-order/check \
	  > build/scan-order-check.log 2>&1 || { tail -n 15 build/scan-order-check.log; exit 1; }
	grep "Scan chains ordered again\|scan order check" build/scan-order-check.log

scan-order-fault:
	! $(SCAN_CHECK_RUN) RUN_LOG_NAME_STEM=scan_order_fault SCAN_CHECK_OUT=$(CURDIR)/build/scan-order/fault \
	  SCAN_REORDER_FAULT=shared_tail > build/scan-order-fault.log 2>&1
	grep -q "FLW-1413" build/scan-order-fault.log
	@echo "scan-order-fault: the restitching that leaves functional loads on the scan_out paths is stopped:"
	@grep -B3 "FLW-1413" build/scan-order-fault.log | head -n 6
