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
# The insertion at ss at which the miss against the specification's
# 3.5 ns is listed is 4.698 ns (signoff/pending, clocks). The stage's
# sessions time the functional mode, in which scan_clk is not defined;
# scan_clk reaches the sinks about 5 ps after clk_root through the scan
# clock multiplexer (rx64-r27: 4.737 against 4.732 ns), so TRIM_LIMIT is
# 8 ps under the listed figure. The target is 40 ps under the limit, for
# the arrival change of the routes made again.

TRIM_INPUTS  = flow/trim.mk flow/clock_trim.tcl flow/trim_gate.py flow/eco.tcl flow/eco_route_plain.py \
               flow/eco_hold.py flow/eco_check.py flow/eco_wires.py signoff/teak_ct.toml signoff/teak_ct.limits.toml
TRIM_KEY    := $(call flow_digest,$(ECO_KEY),$(TRIM_INPUTS))
TRIM_BASE    = $(FLOW_BUILD)/trim_base
TRIM_BUILD   = $(FLOW_BUILD)/trim
TRIM_TARGET ?= 4.650
TRIM_LIMIT  ?= 4.690
# The routed and final files that the stage replaces in the flow folder
TRIM_FILES   = 5_route.odb 5_route.sdc 6_1_fill.odb 6_1_fill.sdc 6_1_merged.gds 6_final.def 6_final.gds \
               6_final.odb 6_final.sdc 6_final.spef 6_final.v

trim_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath flow/config.mk) \
            FLOW_BUILD=$(abspath $(1)) \
            RESULTS_DIR=$(abspath $(1)) \
            LOG_DIR=$(abspath $(1)/logs) \
            REPORTS_DIR=$(abspath $(1)/reports) \
            OBJECTS_DIR=$(abspath $(1)/objects) \
            NUM_CORES=$(FLOW_THREADS) \
            $(ROUTE_SETTINGS)
trim_run  = $(call trim_orfs,$(1)) run ECO_DIR=$(abspath $(1))/eco ECO_ROUTE=plain CORNERS=slow \
            TRIM_TARGET=$(TRIM_TARGET) TRIM_LIMIT=$(TRIM_LIMIT)

# ======================================================================
#  One pass
# ======================================================================
# A pass trims the routed database of the folder before it ($(2)) on that
# database's sign-off extraction, and routes, finishes and extracts the
# result in its own folder ($(1)). The estimate of a trimmed net misses
# its new wire: on rx64-r27 the first pass expected 4.673 ns and sign-off
# extracted 4.695 ns, the hubs that took the loads of removed stages
# being slower. The second pass trims on that extraction. A pass that
# finds nothing to trim passes its input on unchanged.
define trim_pass
	rm -rf $(1) && mkdir -p $(1)/eco
	cp $(2)/5_route.odb $(1)/5_route_base.odb
	cp $(TRIM_BASE)/5_route.sdc $(TRIM_BASE)/1_2_yosys.v $(1)/
	cp -r $(TRIM_BASE)/views $(1)/
	: > $(1)/eco/untapped.txt
	$(call trim_run,$(1)) RUN_SCRIPT=$(abspath flow/clock_trim.tcl) RUN_LOG_NAME_STEM=5_5_trim \
	    TRIM_INPUT=5_route_base.odb TRIM_SPEF=$(abspath $(2))/check/parasitics/ss_100C_1v60.spef
	$(call trim_run,$(1)) RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_5_trim_place
	if [ -s $(1)/eco/route_nets.txt ]; then \
	    $(call trim_run,$(1)) RUN_SCRIPT=$(abspath flow/eco_route_plain.py) RUN_LOG_NAME_STEM=5_5_trim_route && \
	    $(call trim_run,$(1)) RUN_SCRIPT=$(abspath flow/eco_check.py) RUN_LOG_NAME_STEM=5_5_trim_check && \
	    $(call trim_orfs,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	    { signoff run $(CONFIG) --only parasitics,routing,antenna,electrical,slack -D flow=$(1) --out $(1)/check; \
	      test -f $(1)/check/report.json; } && \
	    python3 flow/trim_gate.py $(1)/check/report.json $(TRIM_BASE)/check/report.json; \
	else \
	    cd $(2) && cp -r $(TRIM_FILES) check $(abspath $(1))/; \
	fi
endef

.PHONY: clock-trim clock-trim-restore

clock-trim: $(FLOW_STAMPS)/trim-$(TRIM_KEY)

# The ECO stage's result is kept once for each ECO, with sign-off's
# extraction of it, so that every trim starts from it and not from an
# earlier trim. The type and rule of every clock net are kept by the
# router; the flow's clock net check (flow/check_clock_nets.tcl) also
# measures each clock net's global route, which an ECO result keeps only
# for the nets that it routed again, so it is not run here. Its type and
# rule part, run apart on rx64-r27's trimmed result, found no fault.
$(FLOW_STAMPS)/trim-$(TRIM_KEY): | $(FLOW_STAMPS)/eco-$(ECO_KEY)
	rm -f $(FLOW_STAMPS)/trim-*
	test -f $(FLOW_STAMPS)/trimbase-$(ECO_KEY) || { \
	    rm -rf $(TRIM_BASE) && mkdir -p $(TRIM_BASE)/check && \
	    cd $(FLOW_BUILD) && cp $(TRIM_FILES) 1_2_yosys.v $(abspath $(TRIM_BASE))/ && cd - > /dev/null && \
	    cp -r $(FLOW_BUILD)/views $(TRIM_BASE)/ && \
	    cp -r $(FLOW_BUILD)/eco_check/parasitics $(FLOW_BUILD)/eco_check/report.json $(TRIM_BASE)/check/ && \
	    rm -f $(FLOW_STAMPS)/trimbase-* && touch $(FLOW_STAMPS)/trimbase-$(ECO_KEY); }
	rm -rf $(TRIM_BUILD)
	$(call trim_pass,$(TRIM_BUILD)/pass1,$(TRIM_BASE))
	$(call trim_pass,$(TRIM_BUILD)/pass2,$(TRIM_BUILD)/pass1)
	$(call trim_run,$(TRIM_BUILD)/pass2) RUN_SCRIPT=$(abspath flow/clock_trim.tcl) RUN_LOG_NAME_STEM=5_5_trim_result \
	    TRIM_MEASURE=1 TRIM_INPUT=6_final.odb TRIM_SPEF=$(abspath $(TRIM_BUILD))/pass2/check/parasitics/ss_100C_1v60.spef
	cd $(TRIM_BUILD)/pass2 && cp $(TRIM_FILES) $(abspath $(FLOW_BUILD))/
	touch $@

# The ECO stage's result, as the trim found it
clock-trim-restore:
	test -f $(TRIM_BASE)/6_final.odb
	cd $(TRIM_BASE) && cp $(TRIM_FILES) $(abspath $(FLOW_BUILD))/
