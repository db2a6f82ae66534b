# ----------------------------------------------------------------------
#  eco1.mk    release 1.3: patched tree, function and layout ECO
# ----------------------------------------------------------------------

ECO1_BUILD  ?= build/eco1
ECO1_TREE    = $(ECO1_BUILD)/tree
ECO1_CONFIG := signoff/teak_ct_eco1.toml
ECO1_OUT    := build/signoff-eco1-function
ECO1_PATCH   = patch -d $(ECO1_TREE) -p1 --fuzz=0 --no-backup-if-mismatch

.PHONY: eco1-tree eco1-function

# ======================================================================
#  Patched copy of the frozen tree
# ======================================================================
# The testbench patch is applied when it exists. signoff reads the paths
# of design.json from the repository root, so a copy of it with paths
# into the tree is written beside the tree for teak_ct_eco1.toml.
eco1-tree:
	rm -rf $(ECO1_BUILD)
	mkdir -p $(ECO1_TREE)
	cp -r rtl tb model tests design.json constraints signoff $(ECO1_TREE)/
	$(ECO1_PATCH) < eco/eco1_rtl.patch
	if [ -f eco/eco1_tb.patch ]; then $(ECO1_PATCH) < eco/eco1_tb.patch; fi
	sed -E 's#"(rtl|tb|tests|model)/#"$(ECO1_TREE)/\1/#g' $(ECO1_TREE)/design.json > $(ECO1_BUILD)/design.json

# ======================================================================
#  Function
# ======================================================================
# Both parts run, and the target fails if either fails.
ECO1_FUNCTION_STAGE = $(ECO1_BUILD)/function-stage

eco1-function: eco1-tree
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -D eco1=$(ECO1_BUILD) \
	    -D stage=$(ECO1_FUNCTION_STAGE) --out $(ECO1_OUT); \
	    status=$$?; \
	    (cd $(ECO1_TREE) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py) || status=1; \
	    exit $$status

# ======================================================================
#  Physical ECO on the released layout
# ======================================================================
# ECO1_FLOW is the released flow folder, which is only read. The stage
# works in ECO1_STAGE: the patched netlist in synth, the layout in flow,
# whose eco folder is the ECO folder that flow/eco.tcl reads.
ECO1_FLOW     ?= build/flow
ECO1_STAGE    ?= build/eco1-stage
ECO1_SYNTH     = $(ECO1_STAGE)/synth
ECO1_RESULTS   = $(ECO1_STAGE)/flow
ECO1_WORK      = $(ECO1_RESULTS)/eco
ECO1_SIGNOFF  ?= build/signoff-eco1
ECO1_THREADS  ?= $(FLOW_THREADS)
ECO1_LIBERTY   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
                 $(ECO1_RESULTS)/views/$(SRAM_NAME)_tt_slow.lib

ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath flow/config.mk) \
            NUM_CORES=$(ECO1_THREADS)
ECO1_LAYOUT_ORFS = $(ECO1_ORFS) $(ROUTE_SETTINGS) \
            FLOW_BUILD=$(abspath $(ECO1_RESULTS)) RESULTS_DIR=$(abspath $(ECO1_RESULTS)) \
            LOG_DIR=$(abspath $(ECO1_RESULTS)/logs) REPORTS_DIR=$(abspath $(ECO1_RESULTS)/reports) \
            OBJECTS_DIR=$(abspath $(ECO1_RESULTS)/objects)
ECO1_RUN = $(ECO1_LAYOUT_ORFS) run ECO_DIR=$(abspath $(ECO1_WORK)) ECO_ROUTE=plain ECO_HOLD_BASE=1

.PHONY: eco1 eco1-synth eco1-patch eco1-logic eco1-layout eco1-frozen eco1-signoff eco1-signoff-run eco1-logic-bad \
        eco1-clock-effect eco1-checks

# ======================================================================
#  Patched netlist
# ======================================================================
# The patched RTL goes through the flow's own synthesis settings, with
# the SRAM views of the released flow folder.
eco1-synth: eco1-tree
	rm -rf $(ECO1_SYNTH)
	mkdir -p $(ECO1_SYNTH)
	cp -r $(ECO1_FLOW)/views $(ECO1_SYNTH)/
	$(ECO1_ORFS) FLOW_BUILD=$(abspath $(ECO1_SYNTH)) RESULTS_DIR=$(abspath $(ECO1_SYNTH)) \
	    LOG_DIR=$(abspath $(ECO1_SYNTH)/logs) REPORTS_DIR=$(abspath $(ECO1_SYNTH)/reports) \
	    OBJECTS_DIR=$(abspath $(ECO1_SYNTH)/objects) \
	    VERILOG_FILES="$$(echo $(abspath $(ECO1_TREE))/rtl/*.sv)" \
	    do-yosys-canonicalize do-yosys do-1_synth

# ======================================================================
#  Patch in the routed database
# ======================================================================
# The released layout is copied in as the routed base of the ECO stage.
# The netlists are compared register by register, and the plan holds the
# gates to copy, the new registers and the inputs to rewire.
eco1-patch:
	test -f $(ECO1_SYNTH)/1_synth.odb
	rm -rf $(ECO1_RESULTS)
	mkdir -p $(ECO1_WORK)
	cp $(ECO1_FLOW)/6_final.odb $(ECO1_RESULTS)/5_route_base.odb
	cp $(ECO1_FLOW)/5_route.sdc $(ECO1_RESULTS)/
	cp -r $(ECO1_FLOW)/views $(ECO1_RESULTS)/
	$(FLOW_PYTHON) eco/eco1_dump.py $(ECO1_FLOW)/1_synth.odb $(ECO1_WORK)/released.json
	$(FLOW_PYTHON) eco/eco1_dump.py $(ECO1_SYNTH)/1_synth.odb $(ECO1_WORK)/patched.json
	$(FLOW_PYTHON) eco/eco1_dump.py $(ECO1_RESULTS)/5_route_base.odb $(ECO1_WORK)/routed.json
	set -o pipefail; $(PYTHON) eco/eco1_match.py --frozen $(ECO1_WORK)/released.json \
	    --patched $(ECO1_WORK)/patched.json --routed $(ECO1_WORK)/routed.json --liberty $(ECO1_LIBERTY) \
	    --plan $(ECO1_WORK)/plan.json | tee $(ECO1_WORK)/match.log
	set -o pipefail; $(FLOW_PYTHON) eco/eco1_patch.py --routed $(ECO1_RESULTS)/5_route_base.odb \
	    --plan $(ECO1_WORK)/plan.json --frozen $(ECO1_WORK)/released.json --work $(ECO1_WORK) \
	    --out $(ECO1_WORK)/patched.odb | tee $(ECO1_WORK)/patch.log
	$(MAKE) --no-print-directory eco1-logic ECO1_LOGIC_DB=$(ECO1_WORK)/patched.odb

# Every register input of the patched netlist must be proved equal in the
# database, before routing and again on the final result.
eco1-logic:
	$(FLOW_PYTHON) eco/eco1_dump.py $(ECO1_LOGIC_DB) $(ECO1_WORK)/layout.json
	$(PYTHON) eco/eco1_match.py --check --frozen $(ECO1_WORK)/layout.json --patched $(ECO1_WORK)/patched.json \
	    --routed $(ECO1_WORK)/routed.json --released $(ECO1_WORK)/released.json --liberty $(ECO1_LIBERTY)

# The check must fail on a layout that computes another function and has
# lost a register.
ECO1_LOGIC_BAD = tests/cases/eco1_logic_bad

eco1-logic-bad:
	mkdir -p $(ECO1_STAGE)
	! $(PYTHON) eco/eco1_match.py --check --frozen $(ECO1_LOGIC_BAD)/layout.json \
	    --patched $(ECO1_LOGIC_BAD)/patched.json --liberty $(firstword $(ECO1_LIBERTY)) \
	    > $(ECO1_STAGE)/logic_bad.log 2>&1
	while read -r expected; do \
	    grep -qF "$$expected" $(ECO1_STAGE)/logic_bad.log || { echo "not caught: $$expected"; exit 1; }; \
	done < $(ECO1_LOGIC_BAD)/expected.txt
	@echo "eco1_match --check failed on every planted fault"

# ======================================================================
#  Repair, placement, routing and finish
# ======================================================================
# The copied gates come with the patched netlist's sizes. They are sized
# and buffered on placement estimates, for slew, load and setup at ss and
# then for hold at ff. The released nets that gained loads in the patch
# are buffered with them and their drivers sized in place, while every
# other released cell and net and every clock net is held. The repaired
# database is proved again, and flow/eco.tcl reads it as repair_fast.odb.
#
# The ECO stage's own scripts then legalize the new cells with the others
# locked, route the nets whose pins changed with the clock nets held,
# and check that no net is left open. The clock nets that gain the
# new registers are left out of the held list, so they are routed again.
ECO1_REPAIR = $(ECO1_RUN) RUN_SCRIPT=$(abspath eco/eco1_repair.tcl)

eco1-layout:
	test -f $(ECO1_WORK)/patched.odb
	$(ECO1_REPAIR) RUN_LOG_NAME_STEM=5_4_eco1_slow CORNERS=slow ECO1_CORNER=slow \
	    ECO1_INPUT=eco/patched.odb ECO1_OUTPUT=eco/repair_slow.odb
	$(ECO1_REPAIR) RUN_LOG_NAME_STEM=5_4_eco1_fast CORNERS=fast ECO1_CORNER=fast \
	    ECO1_INPUT=eco/repair_slow.odb ECO1_OUTPUT=eco/repair_fast.odb
	$(MAKE) --no-print-directory eco1-logic ECO1_LOGIC_DB=$(ECO1_WORK)/repair_fast.odb
	$(MAKE) --no-print-directory eco1-route

# A pass that changed no net leaves its routed base as it is.
eco1-route:
	$(ECO1_RUN) RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco_place $(ECO1_ROUTE_SETTINGS)
	if [ -s $(ECO1_WORK)/route_nets.txt ] && [ -n "$(ECO1_GUIDE_MARGIN)" ]; then \
	    $(ECO1_RUN) RUN_SCRIPT=$(abspath eco/eco1_guides.tcl) RUN_LOG_NAME_STEM=5_4_eco1_guides \
	        ECO1_GUIDE_MARGIN=$(ECO1_GUIDE_MARGIN) ECO1_GUIDE_PATTERN='$(ECO1_GUIDE_PATTERN)' || exit 1; \
	fi
	if [ -s $(ECO1_WORK)/route_nets.txt ]; then \
	    $(ECO1_RUN) RUN_SCRIPT=$(abspath flow/eco_route_plain.py) RUN_LOG_NAME_STEM=5_4_eco_route && \
	    $(ECO1_RUN) RUN_SCRIPT=$(abspath flow/eco_check.py) RUN_LOG_NAME_STEM=5_4_eco_check; \
	else \
	    cp $(ECO1_RESULTS)/5_route_base.odb $(ECO1_RESULTS)/5_route.odb; \
	fi
	$(ECO1_LAYOUT_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(MAKE) --no-print-directory eco1-logic ECO1_LOGIC_DB=$(ECO1_RESULTS)/6_final.odb

# Sign-off's frozen check compares the result with the released layout
# and reads the committed except list, eco/eco1_frozen.toml: the released
# gates that the patch removes and the registers that it adds. The list
# is written again from the plan and must equal the committed one, so a
# rebuilt release whose plan differs fails here and is reviewed anew.
eco1-frozen:
	$(FLOW_PYTHON) eco/eco1_frozen.py --start $(ECO1_FLOW)/6_final.odb --plan $(ECO1_WORK)/plan.json \
	    --swept $(ECO1_WORK)/eco1_swept.txt --out $(ECO1_WORK)/eco1_frozen.toml --committed eco/eco1_frozen.toml

# ======================================================================
#  Timing repair on the routed result
# ======================================================================
# The first pass repairs on placement estimates. Its placed database is
# then repaired once more for slew, load and setup at ss and for hold at
# ff on sign-off's extraction of its routed result, in a stage of its own
# (timing, under the first), and every ECO net is routed again from the
# released layout. Routing only the nets of this pass in the routed
# result left one met2 overflow (GRT-0116) beside u_config/_0366_.
ECO1_TIMING  = $(ECO1_STAGE)/timing
ECO1_EXTRACT = $(ECO1_STAGE)/extraction

.PHONY: eco1-route eco1-extract eco1-timing eco1-timing-layout

eco1-extract:
	signoff run $(ECO1_CONFIG) --only parasitics -D eco1=$(ECO1_BUILD) -D flow=$(ECO1_FLOW) -D stage=$(ECO1_STAGE) \
	    --out $(ECO1_EXTRACT); \
	    test -f $(ECO1_EXTRACT)/parasitics/ss_100C_1v60.spef

eco1-timing:
	test -f $(ECO1_EXTRACT)/parasitics/ff_n40C_1v95.spef
	rm -rf $(ECO1_TIMING)
	mkdir -p $(ECO1_TIMING)/synth $(ECO1_TIMING)/flow/eco
	cp $(ECO1_SYNTH)/1_2_yosys.v $(ECO1_TIMING)/synth/
	cp -r $(ECO1_RESULTS)/5_route_base.odb $(ECO1_RESULTS)/5_route.sdc $(ECO1_RESULTS)/views $(ECO1_TIMING)/flow/
	cd $(ECO1_WORK) && cp placed.odb input_state.txt clock_nets.txt clock_nets_eco1.txt untapped.txt \
	    patched.json routed.json released.json plan.json eco1_swept.txt $(abspath $(ECO1_TIMING))/flow/eco/
	$(MAKE) --no-print-directory eco1-timing-layout ECO1_STAGE=$(ECO1_TIMING) \
	    ECO1_PARASITICS=$(abspath $(ECO1_EXTRACT))/parasitics

eco1-timing-layout:
	$(ECO1_REPAIR) RUN_LOG_NAME_STEM=5_4_eco1_slow CORNERS=slow ECO1_CORNER=slow \
	    ECO1_INPUT=eco/placed.odb ECO1_OUTPUT=eco/repair_slow.odb ECO1_SPEF=$(ECO1_PARASITICS)/ss_100C_1v60.spef
	$(PYTHON) flow/eco_spef.py $(ECO1_PARASITICS)/ff_n40C_1v95.spef $(ECO1_WORK)/changed_nets.txt \
	    $(ECO1_WORK)/ff_n40C_1v95.spef
	$(ECO1_REPAIR) RUN_LOG_NAME_STEM=5_4_eco1_fast CORNERS=fast ECO1_CORNER=fast \
	    ECO1_INPUT=eco/repair_slow.odb ECO1_OUTPUT=eco/repair_fast.odb ECO1_SPEF=$(abspath $(ECO1_WORK))/ff_n40C_1v95.spef
	$(MAKE) --no-print-directory eco1-logic ECO1_LOGIC_DB=$(ECO1_WORK)/repair_fast.odb
	$(MAKE) --no-print-directory eco1-route

# ======================================================================
#  Last repair on the routed result
# ======================================================================
# The second pass's routes move some nets over the slew limit that its
# repair view cannot show. In rx64-r19 the router laid the released net
# u_col_writer1/_122_ again with twice its wire (0.446 ns to 0.767 ns),
# and the sizing of eco1_17 slowed eco1_net_12 to 0.774 ns. The second
# pass's routed result is therefore repaired once more in place, on
# sign-off's extraction of it at ss: each net over the limit less 5% gets
# a buf_4 at its driver, with every other cell and net held, and only the
# changed nets are routed again, the nets from a driver to its new buffer
# with guides over their own pins (eco/eco1_guides.tcl). A result with no
# such net passes through unchanged.
ECO1_LAST = $(ECO1_TIMING)/final

.PHONY: eco1-final eco1-final-layout eco1-route-lengths

eco1-final:
	test -f $(ECO1_TIMING)/extraction/parasitics/ss_100C_1v60.spef
	rm -rf $(ECO1_LAST)
	mkdir -p $(ECO1_LAST)/synth $(ECO1_LAST)/flow/eco
	cp $(ECO1_TIMING)/synth/1_2_yosys.v $(ECO1_LAST)/synth/
	cp $(ECO1_TIMING)/flow/5_route.odb $(ECO1_LAST)/flow/5_route_base.odb
	cp -r $(ECO1_TIMING)/flow/5_route.sdc $(ECO1_TIMING)/flow/views $(ECO1_LAST)/flow/
	cd $(ECO1_TIMING)/flow/eco && cp untapped.txt patched.json routed.json released.json plan.json \
	    $(abspath $(ECO1_LAST))/flow/eco/
	cp $(ECO1_TIMING)/flow/eco/clock_wires.txt $(ECO1_LAST)/flow/eco/clock_wires_second.txt
	$(MAKE) --no-print-directory eco1-final-layout ECO1_STAGE=$(ECO1_LAST) \
	    ECO1_PARASITICS=$(abspath $(ECO1_TIMING))/extraction/parasitics
	cd $(ECO1_LAST)/flow/eco && { echo "Second pass against the released layout:"; cat clock_wires_second.txt; \
	    echo "Last repair against the second pass:"; \
	    if [ -f clock_wires.txt ]; then cat clock_wires.txt; else echo "no net routed again"; fi; } > clock_wires_all.txt
	mv $(ECO1_LAST)/flow/eco/clock_wires_all.txt $(ECO1_LAST)/flow/eco/clock_wires.txt
	if [ -s $(ECO1_LAST)/flow/eco/route_nets.txt ]; then \
	    $(MAKE) --no-print-directory eco1-route-lengths ECO1_STAGE=$(ECO1_LAST); \
	fi

# The routed length of each net that a step routed, against the span of
# its pins: a report for the run records, which fails only where a net is
# missing or unrouted.
eco1-route-lengths:
	ECO1_DB=$(ECO1_RESULTS)/6_final.odb ECO1_NETS=$(ECO1_WORK)/route_nets.txt \
	    ECO1_LENGTHS=$(ECO1_WORK)/route_lengths.txt \
	    openroad -no_init -no_splash -exit eco/eco1_route_lengths.tcl > $(ECO1_WORK)/route_lengths.log 2>&1 || \
	    { tail -5 $(ECO1_WORK)/route_lengths.log; exit 1; }
	head -12 $(ECO1_WORK)/route_lengths.txt

eco1-final-layout:
	$(ECO1_RUN) RUN_SCRIPT=$(abspath eco/eco1_final.tcl) RUN_LOG_NAME_STEM=5_4_eco1_final CORNERS=slow \
	    ECO1_FINAL_MARGIN=5 ECO1_FINAL_SIZING=0 ECO1_INPUT=5_route_base.odb ECO1_OUTPUT=eco/repair_fast.odb \
	    ECO1_SPEF=$(ECO1_PARASITICS)/ss_100C_1v60.spef
	$(MAKE) --no-print-directory eco1-logic ECO1_LOGIC_DB=$(ECO1_WORK)/repair_fast.odb
	$(MAKE) --no-print-directory eco1-route ECO1_ROUTE_SETTINGS=ECO_ALLOW_CONGESTION=1 \
	    ECO1_GUIDE_MARGIN=14 ECO1_GUIDE_PATTERN='*eco1_final_net_*'

# ======================================================================
#  Slew rise of the ECO nets
# ======================================================================
# Each ECO net's worst slew at ss in the second pass's repair view (the
# first pass's extraction, with the nets that the repair changed taken
# from their placement estimates) against sign-off's extraction of the
# result. Run with ECO1_STAGE set to the second pass's stage, whose repair
# read the extraction of the first pass.
ECO1_REPAIR_SPEF ?= $(ECO1_STAGE)/../extraction/parasitics
ECO1_SLEW_RUN     = $(ECO1_RUN) RUN_SCRIPT=$(abspath eco/eco1_slew_rise.tcl) CORNERS=slow

.PHONY: eco1-slew-rise

eco1-slew-rise:
	$(PYTHON) flow/eco_spef.py $(ECO1_REPAIR_SPEF)/ss_100C_1v60.spef $(ECO1_WORK)/changed_nets.txt \
	    $(ECO1_WORK)/ss_repair_view.spef
	$(ECO1_SLEW_RUN) RUN_LOG_NAME_STEM=5_5_slews_repair ECO1_INPUT=eco/repair_fast.odb \
	    ECO1_SPEF=$(abspath $(ECO1_WORK))/ss_repair_view.spef ECO1_SLEWS=$(abspath $(ECO1_WORK))/slews_repair.txt
	$(ECO1_SLEW_RUN) RUN_LOG_NAME_STEM=5_5_slews_result ECO1_INPUT=6_final.odb \
	    ECO1_SPEF=$(abspath $(ECO1_EXTRACT))/parasitics/ss_100C_1v60.spef ECO1_SLEWS=$(abspath $(ECO1_WORK))/slews_result.txt
	$(PYTHON) eco/eco1_slew_rise.py --repair $(ECO1_WORK)/slews_repair.txt --result $(ECO1_WORK)/slews_result.txt \
	    --estimated $(ECO1_WORK)/changed_nets.txt --out $(ECO1_WORK)/slew_rise.txt

# ======================================================================
#  Sign-off of the result
# ======================================================================
# Both parts run, and the target fails if either fails. Each part is a
# make of its own, so that make -n prints the commands and runs nothing.
eco1-signoff:
	status=0; \
	    $(MAKE) --no-print-directory eco1-signoff-run || status=1; \
	    $(MAKE) --no-print-directory eco1-clock-effect || status=1; \
	    $(MAKE) --no-print-directory eco1-checks || status=1; \
	    exit $$status

# Project checks on release 1.3, reported apart from the base level.
# Every input is named, so that a missing file fails its check instead
# of falling back to an earlier stage. Gating is counted on the final
# layout, where the new registers reach their clock through the ECO's
# wiring. The die and placement stay the released ones, so the judged
# start of the utilization check is the patched netlist on that core,
# and its final figure is the ECO layout's.
ECO1_CHECK_REPORTS ?= $(ECO1_STAGE)/checks
ECO1_LAYOUT         = $(ECO1_RESULTS)/6_final.odb

eco1-checks:
	$(MAKE) --no-print-directory -k checks CHECK_FLOW=$(ECO1_RESULTS) CHECK_SPEF_DIR=$(ECO1_SIGNOFF)/parasitics \
	    CHECK_REPORTS=$(ECO1_CHECK_REPORTS) CHECK_SOURCE_TREE=$(ECO1_TREE) \
	    CHECK_SYNTH_DB=$(ECO1_LAYOUT) CHECK_PLACE_DB=$(ECO1_FLOW)/3_place.odb \
	    CHECK_START_DB=$(ECO1_SYNTH)/1_2_yosys.v CHECK_FINAL_DB=$(ECO1_LAYOUT) \
	    CHECK_LATEST=$(ECO1_LAYOUT) CHECK_TREE_DB=$(ECO1_LAYOUT) CHECK_POWER_DB=$(ECO1_LAYOUT) \
	    CHECK_NETLIST=$(ECO1_RESULTS)/6_final.v

# Every clock sink of the released layout, timed on sign-off's extraction
# of both layouts, against the ECO stage's 10 ps limit
ECO1_FLOW_SPEF ?= build/signoff/parasitics

eco1-clock-effect:
	$(PYTHON) eco/eco1_clock_effect.py --released $(ECO1_WORK)/released.json --out $(ECO1_WORK)/clock_effect \
	    --before $(ECO1_FLOW)/6_final.odb --before-spef $(ECO1_FLOW_SPEF) \
	    --after $(ECO1_RESULTS)/6_final.odb --after-spef $(ECO1_SIGNOFF)/parasitics \
	    --clock-wires $(ECO1_WORK)/clock_wires.txt --jobs 2 --threads $(ECO1_THREADS)

eco1-signoff-run:
	signoff run $(ECO1_CONFIG) -D eco1=$(ECO1_BUILD) -D flow=$(ECO1_FLOW) -D stage=$(ECO1_STAGE) \
	    --out $(ECO1_SIGNOFF)

ECO1_FINAL = $(ECO1_LAST)

eco1:
	$(MAKE) --no-print-directory eco1-synth
	$(MAKE) --no-print-directory eco1-patch
	$(MAKE) --no-print-directory eco1-layout
	$(MAKE) --no-print-directory eco1-extract
	$(MAKE) --no-print-directory eco1-timing
	$(MAKE) --no-print-directory eco1-extract ECO1_STAGE=$(ECO1_TIMING)
	$(MAKE) --no-print-directory eco1-final
	status=0; \
	    $(MAKE) --no-print-directory eco1-frozen ECO1_STAGE=$(ECO1_TIMING) || status=1; \
	    $(MAKE) --no-print-directory eco1-slew-rise ECO1_STAGE=$(ECO1_TIMING) || status=1; \
	    $(MAKE) --no-print-directory eco1-signoff ECO1_STAGE=$(ECO1_FINAL) || status=1; \
	    exit $$status

# ======================================================================
#  Hand-off views and integration table
# ======================================================================
# The views of release 1.3 are written from its final layout into that
# flow folder's handoff folder, and the bf_clk latency table of the
# integration notes is timed on its sign-off extraction.
.PHONY: eco1-views handoff-tables-eco1

eco1-views:
	$(MAKE) --no-print-directory views VIEWS_FLOW=$(ECO1_FINAL)/flow

handoff-tables-eco1:
	$(VIEWS_PYTHON) scripts/handoff_tables.py --flow $(ECO1_FINAL)/flow --checks $(ECO1_FINAL)/checks \
	    --parasitics $(ECO1_SIGNOFF)/parasitics --threads $(VIEWS_THREADS) --run "$(RUN)" --commit "$(COMMIT)" \
	    --doc $(VIEWS_DOC) --only "clock latency" --release 1.6
