# ----------------------------------------------------------------------
#  eco.mk    repair stage on the routed database
# ----------------------------------------------------------------------

ECO_INPUTS  = flow/eco.mk flow/eco_repair.tcl flow/eco_spef.py flow/eco.tcl flow/eco_route.py \
              flow/eco_route_plain.py flow/eco_hold.py flow/eco_splice.py flow/eco_wires.py flow/eco_gate.py \
              flow/eco_check.py flow/eco_untapped.py flow/eco_clock_effect.py flow/eco_clock_effect.tcl \
              scripts/load_timing.tcl scripts/load_design.tcl scripts/timing_setup.py scripts/check_common.py \
              constraints/teak_ct_shift.sdc signoff/teak_ct.toml signoff/teak_ct.limits.toml
ECO_KEY    := $(call flow_digest,$(FINISH_KEY),$(ECO_INPUTS))
ECO_BASE    = $(FLOW_BUILD)/eco_base
ECO_DIR     = $(FLOW_BUILD)/eco
ECO_SPEF    = $(abspath $(FLOW_BUILD)/eco_input/parasitics)
# The changed nets are routed in place with the clock nets held (plain),
# or in a copy with every other net held (held), which did not converge
# on rx64-final.
ECO_ROUTE  ?= plain
ECO_RUN     = $(ROUTE_ORFS) run ECO_DIR=$(abspath $(ECO_DIR)) ECO_ROUTE=$(ECO_ROUTE)

.PHONY: eco

eco: $(FLOW_STAMPS)/eco-$(ECO_KEY)

# The routed result is kept once for each finish, so that every ECO starts
# from it and not from an earlier ECO. Sign-off extracts it, one file a
# corner. Slew, load and hold are repaired in one session at ss and then
# hold in one at ff, each on that corner's extraction alone, because with
# both corners loaded a divided clock takes the slow latency up to its
# divider at ff too, which shows hold misses that sign-off does not have.
# The new and resized cells are then legalized clear of the clock wires
# and their nets routed with every clock wire held as it was. The result
# is still judged by the clock arrivals on sign-off's extraction of both
# layouts, since new wires beside a clock wire change its coupling.
$(FLOW_STAMPS)/eco-$(ECO_KEY): | $(FLOW_STAMPS)/finish-$(FINISH_KEY)
	rm -f $(FLOW_STAMPS)/eco-*
	test -f $(FLOW_STAMPS)/base-$(FINISH_KEY) || { \
	    rm -rf $(ECO_BASE) && mkdir -p $(ECO_BASE) && \
	    cp $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_route_base.odb && \
	    cp $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/1_2_yosys.v $(ECO_BASE)/ && \
	    cp -r $(FLOW_BUILD)/views $(ECO_BASE)/ && \
	    rm -f $(FLOW_STAMPS)/base-* && touch $(FLOW_STAMPS)/base-$(FINISH_KEY); }
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	signoff run $(CONFIG) --only parasitics,antenna,placement -D flow=$(ECO_BASE) --out $(FLOW_BUILD)/eco_input; \
	    test -f $(FLOW_BUILD)/eco_input/report.json
	python3 flow/eco_untapped.py $(FLOW_BUILD)/eco_input/report.json $(ECO_DIR)/untapped.txt

# ======================================================================
#  Repair, one corner a session
# ======================================================================
	$(ECO_RUN) RUN_SCRIPT=$(abspath flow/eco_repair.tcl) RUN_LOG_NAME_STEM=5_4_eco_slow \
	    CORNERS=slow ECO_CORNER=slow ECO_INPUT=5_route_base.odb ECO_OUTPUT=eco/repair_slow.odb \
	    ECO_SPEF=$(ECO_SPEF)/ss_100C_1v60.spef
	python3 flow/eco_spef.py $(ECO_SPEF)/ff_n40C_1v95.spef $(ECO_DIR)/changed_nets.txt \
	    $(ECO_DIR)/ff_n40C_1v95.spef
	$(ECO_RUN) RUN_SCRIPT=$(abspath flow/eco_repair.tcl) RUN_LOG_NAME_STEM=5_4_eco_fast \
	    CORNERS=fast ECO_CORNER=fast ECO_INPUT=eco/repair_slow.odb ECO_OUTPUT=eco/repair_fast.odb \
	    ECO_SPEF=$(abspath $(ECO_DIR))/ff_n40C_1v95.spef

# ======================================================================
#  Placement, routing and splice
# ======================================================================
# With nothing repaired, the routed input and its final views stand, or
# are made again from it if an earlier ECO replaced them.
	$(ECO_RUN) RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco_place
	if [ -s $(ECO_DIR)/route_nets.txt ] && [ "$(ECO_ROUTE)" = plain ]; then \
	    $(ECO_RUN) RUN_SCRIPT=$(abspath flow/eco_route_plain.py) RUN_LOG_NAME_STEM=5_4_eco_route && \
	    $(ECO_RUN) RUN_SCRIPT=$(abspath flow/eco_check.py) RUN_LOG_NAME_STEM=5_4_eco_check && \
	    $(ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds; \
	elif [ -s $(ECO_DIR)/route_nets.txt ]; then \
	    $(ECO_RUN) RUN_SCRIPT=$(abspath flow/eco_route.py) RUN_LOG_NAME_STEM=5_4_eco_route && \
	    $(ECO_RUN) RUN_SCRIPT=$(abspath flow/eco_splice.py) RUN_LOG_NAME_STEM=5_4_eco_splice && \
	    $(ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds; \
	elif ! cmp -s $(FLOW_BUILD)/5_route_base.odb $(FLOW_BUILD)/5_route.odb; then \
	    cp $(FLOW_BUILD)/5_route_base.odb $(FLOW_BUILD)/5_route.odb && \
	    $(ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds; \
	fi

# ======================================================================
#  Result
# ======================================================================
	signoff run $(CONFIG) --only parasitics,routing,antenna,electrical,slack -D flow=$(FLOW_BUILD) \
	    --out $(FLOW_BUILD)/eco_check
	python3 flow/eco_clock_effect.py --before $(ECO_BASE)/6_final.odb --before-spef $(ECO_SPEF) \
	    --after $(FLOW_BUILD)/6_final.odb --after-spef $(FLOW_BUILD)/eco_check/parasitics \
	    --out $(ECO_DIR)/clock_effect --threads $(FLOW_THREADS) \
	    $$(test -f $(ECO_DIR)/clock_wires.txt && echo --clock-wires $(ECO_DIR)/clock_wires.txt)
	python3 flow/eco_gate.py $(FLOW_BUILD)/eco_check/report.json $(FLOW_BUILD)/eco_input/report.json
	touch $@
