# ----------------------------------------------------------------------
#  eco.mk    repair stage on the routed database
# ----------------------------------------------------------------------

ECO_INPUTS  = flow/eco.mk flow/eco_extract.tcl flow/eco.tcl
ECO_KEY    := $(call flow_digest,$(FINISH_KEY),$(ECO_INPUTS))

.PHONY: eco

eco: $(FLOW_STAMPS)/eco-$(ECO_KEY)

# The router's own database is kept once for each routed result, so that
# every ECO starts from it and not from an earlier ECO. The fill, final
# report and GDS are then made again from the repaired database.
$(FLOW_STAMPS)/eco-$(ECO_KEY): | $(FLOW_STAMPS)/finish-$(FINISH_KEY)
	rm -f $(FLOW_STAMPS)/eco-*
	test -f $(FLOW_STAMPS)/base-$(ROUTE_KEY) || { \
	    cp $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_route_base.odb && \
	    rm -f $(FLOW_STAMPS)/base-* && touch $(FLOW_STAMPS)/base-$(ROUTE_KEY); }
	$(ROUTE_ORFS) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ROUTE_ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	$(ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@
