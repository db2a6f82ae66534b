# ----------------------------------------------------------------------
#  route.mk    clock tree, routing and final stages
# ----------------------------------------------------------------------

FLOW_BUILD       ?= build/flow
FLOW_THREADS     ?= 8

ROUTE_HOOKS       = $(abspath flow)

ROUTE_GLOBAL_ARGS = -congestion_iterations 50 -verbose

# The repair after global routing buffers the nets that placement
# estimates had left long: without it, 38 SRAM read-data pins were over
# their load limit and 3,911 pins over the slew limit at ss after routing.
# The margin of 30% comes from the slew that sign-off's extraction gave
# against the global-route estimate on the same pins of rx64-r11: 1.37
# times at the 95th percentile and 1.45 at most on nets with diodes
# (runs/slew_margin.rst). Buffer removal is off, so that timing repair
# does not take out the repeaters that keep each run within 300 um.
ROUTE_SETTINGS    = SKIP_CTS_REPAIR_TIMING=1 \
                    TEAK_FLOW=$(ROUTE_HOOKS) \
                    PRE_CTS_TCL=$(ROUTE_HOOKS)/clock_tree.tcl \
                    POST_CTS_TCL= \
                    TEAK_SDC=$(abspath constraints/teak_ct_func.sdc) \
                    PRE_GLOBAL_ROUTE_TCL=$(ROUTE_HOOKS)/global_route_before.tcl \
                    POST_GLOBAL_ROUTE_TCL=$(ROUTE_HOOKS)/global_route_after.tcl \
                    SKIP_INCREMENTAL_REPAIR=0 \
                    SLEW_MARGIN=30 CAP_MARGIN=20 \
                    SKIP_BUFFER_REMOVAL=1 \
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

.PHONY: cts grt route finish

# ======================================================================
#  Stage keys
# ======================================================================
# As through placement, a stage is redone when the hash of its inputs or
# of any stage before it changes, never on a file date. Every database of
# a stage is kept.
CTS_INPUTS     = flow/route.mk flow/clock_tree.tcl flow/clock_balance.tcl flow/clock_finish.tcl flow/clock_rebalance.tcl \
                 flow/clock_nets.tcl flow/check_clock_nets.tcl flow/global_route_before.tcl constraints/teak_ct_func.sdc
GRT_INPUTS     = flow/global_route_before.tcl flow/global_route_after.tcl flow/hold_corner.tcl \
                 constraints/teak_ct_shift.sdc
ROUTE_INPUTS   = flow/route.mk
FINISH_INPUTS  = $(FLOW_HOME)/platforms/sky130hd/config.mk

CTS_KEY       := $(call flow_digest,$(PLACE_KEY),$(CTS_INPUTS))
GRT_KEY       := $(call flow_digest,$(CTS_KEY),$(GRT_INPUTS))
ROUTE_KEY     := $(call flow_digest,$(GRT_KEY),$(ROUTE_INPUTS))
FINISH_KEY    := $(call flow_digest,$(ROUTE_KEY),$(FINISH_INPUTS))

cts:    $(FLOW_STAMPS)/cts-$(CTS_KEY)
grt:    $(FLOW_STAMPS)/grt-$(GRT_KEY)
route:  $(FLOW_STAMPS)/route-$(ROUTE_KEY)
finish: $(FLOW_STAMPS)/finish-$(FINISH_KEY)

# ======================================================================
#  Clock net check
# ======================================================================
# After each stage every net of the clock network must still be a clock
# net, and the lines and taps must keep the trunk rule.
clock_nets_check = CLOCK_NETS_DB=$(abspath $(FLOW_BUILD)/$(1)) $(FLOW_OPENROAD) -exit flow/check_clock_nets.tcl \
                   > $(FLOW_BUILD)/reports/clock_nets_$(basename $(1)).log 2>&1 \
                   || { tail -25 $(FLOW_BUILD)/reports/clock_nets_$(basename $(1)).log; exit 1; }

# ======================================================================
#  Clock tree sessions
# ======================================================================
# The tree is built in the flow's tree step and kept as 4_1_tree.odb. It
# is then balanced at ss on global routes, with the slow corner alone
# loaded, and finished (bf_clk, enable trunks, timing repair) in two
# sessions of their own, which write 4_1_cts.odb again. The balance
# aims its branches at the top of its window with no headroom: 50 ps of
# headroom narrowed the window that a whole branch must fit, took 4,898
# delay cells in rx64-r23, and a delay-cell net in the crowded north
# channel then detoured at global route (55 um for 11 um).
BALANCE_SETTINGS = BALANCE_INPUT=4_1_tree.odb BALANCE_WINDOW=0.25 BALANCE_HEADROOM=0.0 BALANCE_TOP_RANK=0.999 BALANCE_PASSES=8 CORNERS=slow
clock_session    = $(ROUTE_ORFS) run RUN_SCRIPT=$(ROUTE_HOOKS)/clock_$(1).tcl RUN_LOG_NAME_STEM=$(2)

# ======================================================================
#  Hold at each corner and mode
# ======================================================================
# After global routing, hold is repaired on the routed guides once for
# each corner and mode that sign-off times, one corner a session
# (flow/hold_corner.tcl). The margin keeps 30 ps for the rise from the
# guide estimate to the extraction.
HOLD_STEPS   = typical:func fast:func typical:shift fast:shift
HOLD_MARGIN  = 0.03
HOLD_VIEWS   = $(FLOW_VIEWS)/$(SRAM_NAME)_tt_typical.lib
hold_step    = $(ROUTE_ORFS) run RUN_SCRIPT=$(abspath flow/hold_corner.tcl) RUN_LOG_NAME_STEM=5_1_hold_$(1)_$(2) \
               CORNERS=$(1) HOLD_CORNER=$(1) HOLD_MODE=$(2) HOLD_SDC=5_1_hold_$(2).sdc HOLD_MARGIN=$(HOLD_MARGIN) \
               TYPICAL_LIB_FILES='$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
               $(abspath $(FLOW_VIEWS))/$(SRAM_NAME)_tt_typical.lib'

# ======================================================================
#  Stages
# ======================================================================
$(FLOW_STAMPS)/cts-$(CTS_KEY): | $(FLOW_STAMPS)/place-$(PLACE_KEY)
	rm -f $(FLOW_STAMPS)/cts-* $(FLOW_STAMPS)/grt-* $(FLOW_STAMPS)/route-* $(FLOW_STAMPS)/finish-*
	rm -f $(FLOW_BUILD)/4_*.odb $(FLOW_BUILD)/4_cts.sdc
	$(ROUTE_ORFS) do-4_1_cts
	cp $(FLOW_BUILD)/4_1_cts.odb $(FLOW_BUILD)/4_1_tree.odb
	$(call clock_nets_check,4_1_tree.odb)
	$(call clock_session,balance,4_2_balance) $(BALANCE_SETTINGS)
	$(call clock_session,finish,4_3_finish)
	$(ROUTE_ORFS) do-4_cts
	$(call clock_nets_check,4_cts.odb)
	touch $@

$(FLOW_STAMPS)/grt-$(GRT_KEY): | $(FLOW_STAMPS)/cts-$(CTS_KEY) $(HOLD_VIEWS)
	rm -f $(FLOW_STAMPS)/grt-* $(FLOW_STAMPS)/route-* $(FLOW_STAMPS)/finish-*
	$(ROUTE_ORFS) do-5_1_grt
	cp $(FLOW_BUILD)/5_1_grt.odb $(FLOW_BUILD)/5_1_grt_flow.odb
	$(foreach mode,func shift,cp constraints/teak_ct_$(mode).sdc $(FLOW_BUILD)/5_1_hold_$(mode).sdc;)
	$(foreach step,$(HOLD_STEPS),$(call hold_step,$(word 1,$(subst :, ,$(step))),$(word 2,$(subst :, ,$(step)))) &&) true
	$(call clock_nets_check,5_1_grt.odb)
	touch $@

$(FLOW_STAMPS)/route-$(ROUTE_KEY): | $(FLOW_STAMPS)/grt-$(GRT_KEY)
	rm -f $(FLOW_STAMPS)/route-* $(FLOW_STAMPS)/finish-*
	$(ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call clock_nets_check,5_route.odb)
	touch $@

$(FLOW_STAMPS)/finish-$(FINISH_KEY): | $(FLOW_STAMPS)/route-$(ROUTE_KEY)
	rm -f $(FLOW_STAMPS)/finish-*
	$(ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(call clock_nets_check,6_final.odb)
	touch $@

# ======================================================================
#  Layout picture
# ======================================================================
runs/layout.png: $(FLOW_STAMPS)/finish-$(FINISH_KEY)
	klayout -zz -r flow/layout_image.py -rd gds=$(FLOW_BUILD)/6_final.gds -rd png=$@
