# ----------------------------------------------------------------------
#  eco.mk    repair stage on the routed database
# ----------------------------------------------------------------------

ECO_INPUTS  = flow/eco.mk flow/eco.tcl flow/eco_gate.py signoff/teak_ct.toml signoff/teak_ct.limits.toml
ECO_KEY    := $(call flow_digest,$(FINISH_KEY),$(ECO_INPUTS))
ECO_BASE    = $(FLOW_BUILD)/eco_base

.PHONY: eco

eco: $(FLOW_STAMPS)/eco-$(ECO_KEY)

# The routed result is kept once for each finish, so that every ECO starts
# from it and not from an earlier ECO. Sign-off extracts it, one file a
# corner, and the ECO repairs against those parasitics. The fill, final
# report and GDS are then made again from the repaired database, which
# sign-off checks for opens, slew, load and slack before the stage ends.
$(FLOW_STAMPS)/eco-$(ECO_KEY): | $(FLOW_STAMPS)/finish-$(FINISH_KEY)
	rm -f $(FLOW_STAMPS)/eco-*
	test -f $(FLOW_STAMPS)/base-$(FINISH_KEY) || { \
	    rm -rf $(ECO_BASE) && mkdir -p $(ECO_BASE) && \
	    cp $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_route_base.odb && \
	    cp $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/1_2_yosys.v $(ECO_BASE)/ && \
	    cp -r $(FLOW_BUILD)/views $(ECO_BASE)/ && \
	    rm -f $(FLOW_STAMPS)/base-* && touch $(FLOW_STAMPS)/base-$(FINISH_KEY); }
	signoff run $(CONFIG) --only parasitics -D flow=$(ECO_BASE) --out $(FLOW_BUILD)/eco_parasitics
	$(ROUTE_ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_SPEF_DIR=$(abspath $(FLOW_BUILD)/eco_parasitics/parasitics)
	$(ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	signoff run $(CONFIG) --only parasitics,routing,electrical,slack -D flow=$(FLOW_BUILD) \
	    --out $(FLOW_BUILD)/eco_check
	python3 flow/eco_gate.py $(FLOW_BUILD)/eco_check/report.json
	touch $@
