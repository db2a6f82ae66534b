# ----------------------------------------------------------------------
#  route.mk    clock tree, routing and final stages
# ----------------------------------------------------------------------

FLOW_BUILD       ?= build/flow
FLOW_THREADS     ?= 8

ROUTE_HOOKS       = $(abspath flow)

ROUTE_GLOBAL_ARGS = -congestion_iterations 50 -verbose

# The repair after global routing is skipped. With 450 edges over
# capacity, its incremental reroute of the 540 nets that it had buffered
# ran over twelve minutes without an end. Timing is repaired on the tree.
ROUTE_SETTINGS    = SKIP_CTS_REPAIR_TIMING=1 \
                    PRE_CTS_TCL=$(ROUTE_HOOKS)/clock_tree.tcl \
                    POST_CTS_TCL=$(ROUTE_HOOKS)/clock_balance.tcl \
                    TEAK_SDC=$(abspath constraints/teak_ct_func.sdc) \
                    PRE_GLOBAL_ROUTE_TCL=$(ROUTE_HOOKS)/global_route_before.tcl \
                    POST_GLOBAL_ROUTE_TCL=$(ROUTE_HOOKS)/global_route_after.tcl \
                    SKIP_INCREMENTAL_REPAIR=1 \
                    GLOBAL_ROUTE_ARGS='$(ROUTE_GLOBAL_ARGS)' \
                    SKIP_ANTENNA_REPAIR=1 \
                    DETAILED_ROUTE_END_ITERATION=64 \
                    SKIP_REPORT_METRICS=1

ROUTE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(abspath flow/config.mk) \
             FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
             RESULTS_DIR=$(abspath $(FLOW_BUILD)) \
             LOG_DIR=$(abspath $(FLOW_BUILD)/logs) \
             REPORTS_DIR=$(abspath $(FLOW_BUILD)/reports) \
             OBJECTS_DIR=$(abspath $(FLOW_BUILD)/objects) \
             NUM_CORES=$(FLOW_THREADS) \
             $(ROUTE_SETTINGS)

.PHONY: cts route finish

# ======================================================================
#  Stages
# ======================================================================
# Each stage continues from the database of the one before, and every
# intermediate database is kept. Unlike the stages through placement,
# these follow file dates, not content hashes.
# A clean checkout is placed first.
$(FLOW_BUILD)/3_place.odb: | $(FLOW_STAMPS)/place-$(PLACE_KEY)

cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_route.odb
finish: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_place.odb flow/clock_tree.tcl flow/clock_balance.tcl
	$(ROUTE_ORFS) do-4_1_cts do-4_cts

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/4_cts.odb flow/global_route_before.tcl flow/global_route_after.tcl
	$(ROUTE_ORFS) do-5_1_grt

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_1_grt.odb
	$(ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/5_route.odb
	$(ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# ======================================================================
#  Layout picture
# ======================================================================
runs/layout.png: $(FLOW_BUILD)/6_final.gds
	klayout -zz -r flow/layout_image.py -rd gds=$< -rd png=$@
