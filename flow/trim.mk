# ----------------------------------------------------------------------
#  trim.mk    clock trim stage on the routed database
# ----------------------------------------------------------------------
# After the ECO stage, the balance stages in front of the clock sinks
# that sign-off's extraction puts later than TRIM_TARGET at ss are made
# faster or taken out (flow/clock_trim.tcl). The trimmed clock nets are
# routed again with every other clock net held, by the ECO stage's own
# placement, routing and check scripts, in a folder of its own. The result
# replaces the routed and final databases of the flow folder only if it
# routes whole, keeps sign-off's routing, antenna, electrical and slack
# results, and has no sink later than TRIM_LIMIT on sign-off's extraction.
#
# TRIM_LIMIT is the insertion at ss at which the miss against the
# specification's 3.5 ns is listed (signoff/pending, clocks: 4.698 ns).
# The target is 48 ps under it, for the arrival change of the routes
# made again and for scan_clk, which reaches the sinks about 5 ps after
# clk_root through the scan clock multiplexer (rx64-r27: 4.737 against
# 4.732 ns).

TRIM_INPUTS  = flow/trim.mk flow/clock_trim.tcl flow/trim_gate.py flow/eco.tcl flow/eco_route_plain.py \
               flow/eco_hold.py flow/eco_check.py flow/eco_wires.py signoff/teak_ct.toml signoff/teak_ct.limits.toml
TRIM_KEY    := $(call flow_digest,$(ECO_KEY),$(TRIM_INPUTS))
TRIM_BASE    = $(FLOW_BUILD)/trim_base
TRIM_BUILD   = $(FLOW_BUILD)/trim
TRIM_WORK    = $(TRIM_BUILD)/eco
TRIM_TARGET ?= 4.650
TRIM_LIMIT  ?= 4.698
# The routed and final files that the stage replaces in the flow folder
TRIM_FILES   = 5_route.odb 5_route.sdc 6_1_fill.odb 6_1_fill.sdc 6_1_merged.gds 6_final.def 6_final.gds \
               6_final.odb 6_final.sdc 6_final.spef 6_final.v

TRIM_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath flow/config.mk) \
            FLOW_BUILD=$(abspath $(TRIM_BUILD)) \
            RESULTS_DIR=$(abspath $(TRIM_BUILD)) \
            LOG_DIR=$(abspath $(TRIM_BUILD)/logs) \
            REPORTS_DIR=$(abspath $(TRIM_BUILD)/reports) \
            OBJECTS_DIR=$(abspath $(TRIM_BUILD)/objects) \
            NUM_CORES=$(FLOW_THREADS) \
            $(ROUTE_SETTINGS)
TRIM_RUN  = $(TRIM_ORFS) run ECO_DIR=$(abspath $(TRIM_WORK)) ECO_ROUTE=plain CORNERS=slow \
            TRIM_TARGET=$(TRIM_TARGET) TRIM_LIMIT=$(TRIM_LIMIT)

.PHONY: clock-trim clock-trim-restore

clock-trim: $(FLOW_STAMPS)/trim-$(TRIM_KEY)

# The ECO stage's result is kept once for each ECO, with sign-off's
# extraction of it, so that every trim starts from it and not from an
# earlier trim.
$(FLOW_STAMPS)/trim-$(TRIM_KEY): | $(FLOW_STAMPS)/eco-$(ECO_KEY)
	rm -f $(FLOW_STAMPS)/trim-*
	test -f $(FLOW_STAMPS)/trimbase-$(ECO_KEY) || { \
	    rm -rf $(TRIM_BASE) && mkdir -p $(TRIM_BASE) && \
	    cd $(FLOW_BUILD) && cp $(TRIM_FILES) 1_2_yosys.v $(abspath $(TRIM_BASE))/ && cd - > /dev/null && \
	    cp -r $(FLOW_BUILD)/views $(FLOW_BUILD)/eco_check/parasitics $(FLOW_BUILD)/eco_check/report.json $(TRIM_BASE)/ && \
	    rm -f $(FLOW_STAMPS)/trimbase-* && touch $(FLOW_STAMPS)/trimbase-$(ECO_KEY); }
	rm -rf $(TRIM_BUILD) && mkdir -p $(TRIM_WORK)
	cp $(TRIM_BASE)/5_route.odb $(TRIM_BUILD)/5_route_base.odb
	cp $(TRIM_BASE)/5_route.sdc $(TRIM_BASE)/1_2_yosys.v $(TRIM_BUILD)/
	cp -r $(TRIM_BASE)/views $(TRIM_BUILD)/
# The trim moves no cell, so no cell loses its tap.
	: > $(TRIM_WORK)/untapped.txt
	$(TRIM_RUN) RUN_SCRIPT=$(abspath flow/clock_trim.tcl) RUN_LOG_NAME_STEM=5_5_trim \
	    TRIM_INPUT=5_route_base.odb TRIM_SPEF=$(abspath $(TRIM_BASE))/parasitics/ss_100C_1v60.spef
	$(TRIM_RUN) RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_5_trim_place
	if [ -s $(TRIM_WORK)/route_nets.txt ]; then \
	    $(TRIM_RUN) RUN_SCRIPT=$(abspath flow/eco_route_plain.py) RUN_LOG_NAME_STEM=5_5_trim_route && \
	    $(TRIM_RUN) RUN_SCRIPT=$(abspath flow/eco_check.py) RUN_LOG_NAME_STEM=5_5_trim_check; \
	else \
	    cp $(TRIM_BUILD)/5_route_base.odb $(TRIM_BUILD)/5_route.odb; \
	fi
	$(TRIM_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	signoff run $(CONFIG) --only parasitics,routing,antenna,electrical,slack -D flow=$(TRIM_BUILD) \
	    --out $(TRIM_BUILD)/check; \
	    test -f $(TRIM_BUILD)/check/report.json
	python3 flow/trim_gate.py $(TRIM_BUILD)/check/report.json $(TRIM_BASE)/report.json
	$(TRIM_RUN) RUN_SCRIPT=$(abspath flow/clock_trim.tcl) RUN_LOG_NAME_STEM=5_5_trim_result \
	    TRIM_MEASURE=1 TRIM_INPUT=6_final.odb TRIM_SPEF=$(abspath $(TRIM_BUILD))/check/parasitics/ss_100C_1v60.spef
	cd $(TRIM_BUILD) && cp $(TRIM_FILES) $(abspath $(FLOW_BUILD))/
	$(call clock_nets_check,6_final.odb)
	touch $@

# The ECO stage's result, as the trim found it
clock-trim-restore:
	test -f $(TRIM_BASE)/6_final.odb
	cd $(TRIM_BASE) && cp $(TRIM_FILES) $(abspath $(FLOW_BUILD))/
