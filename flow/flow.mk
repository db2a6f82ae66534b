# ----------------------------------------------------------------------
#  flow.mk    physical flow targets through placement
# ----------------------------------------------------------------------

FLOW_BUILD       ?= build/flow
FLOW_THREADS     ?= 8
FLOW_STAMPS       = $(FLOW_BUILD)/stamps
FLOW_VIEWS        = $(FLOW_BUILD)/views
FLOW_PLACED       = $(FLOW_BUILD)/3_place.odb
FLOW_OPENROAD     = openroad -no_init -threads $(FLOW_THREADS)
FLOW_PYTHON       = openroad -python -exit

SRAM_NAME         = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_HOME         = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF          = $(SRAM_HOME)/lef/$(SRAM_NAME).lef
SRAM_LIB          = $(SRAM_HOME)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) \
       FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
       RESULTS_DIR=$(abspath $(FLOW_BUILD)) \
       LOG_DIR=$(abspath $(FLOW_BUILD)/logs) \
       REPORTS_DIR=$(abspath $(FLOW_BUILD)/reports) \
       OBJECTS_DIR=$(abspath $(FLOW_BUILD)/objects) \
       NUM_CORES=$(FLOW_THREADS)

# ======================================================================
#  Stage keys
# ======================================================================
# A stage is redone when the hash of its inputs changes. Each key takes
# in the key of the stage before it, so a change anywhere upstream
# reaches every later stage. Dates play no part.
flow_digest = $(shell { echo $(1); openroad -version; yosys -V; cat $(2); } 2>&1 | sha256sum | cut -c1-16)

SYNTH_INPUTS      = $(sort $(wildcard rtl/*.sv)) constraints/teak_ct_func.sdc \
                    flow/config.mk flow/flow.mk flow/synth_keep.tcl $(SRAM_LEF) $(SRAM_LIB)
FLOORPLAN_INPUTS  = flow/floorplan.py flow/scan_replace.tcl flow/macro_place.tcl flow/tapcell.tcl \
                    flow/pdn.tcl
PLACE_INPUTS      = flow/scan_stitch.tcl flow/io_placement.tcl flow/global_place_after.tcl flow/spare_cells.tcl \
                    flow/scan_enable_tree.tcl flow/place_repair.tcl flow/repeater_spacing.tcl

SYNTH_KEY        := $(call flow_digest,synth,$(SYNTH_INPUTS))
FLOORPLAN_KEY    := $(call flow_digest,$(SYNTH_KEY),$(FLOORPLAN_INPUTS))
PLACE_KEY        := $(call flow_digest,$(FLOORPLAN_KEY),$(PLACE_INPUTS))

.PHONY: synth floorplan place early check-place check-floorplan check-floorplan-bad

synth:     $(FLOW_STAMPS)/synth-$(SYNTH_KEY)
floorplan: $(FLOW_STAMPS)/floorplan-$(FLOORPLAN_KEY)
place:     $(FLOW_STAMPS)/place-$(PLACE_KEY)

# ======================================================================
#  SRAM views
# ======================================================================
# Run-time copies only. The Liberty loses its 0.04 ns pin slew limit,
# which no driver meets at ss and which stops repair_design. The LEF gets
# a gate area on each input so that antenna repair protects those nets.
$(FLOW_VIEWS)/$(SRAM_NAME).lef: $(SRAM_LEF)
	mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# Each corner reads its own copy under its own library name, because
# OpenSTA keeps only the first of two libraries with one name.
$(FLOW_VIEWS)/$(SRAM_NAME)_tt_%.lib: $(SRAM_LIB)
	mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' -e '1s/^library *(\(.*\)_lib)/library (\1_$*)/' $< > $@

FLOW_SRAM_VIEWS = $(FLOW_VIEWS)/$(SRAM_NAME).lef \
                  $(FLOW_VIEWS)/$(SRAM_NAME)_tt_slow.lib $(FLOW_VIEWS)/$(SRAM_NAME)_tt_fast.lib

# ======================================================================
#  Stages
# ======================================================================
$(FLOW_STAMPS)/synth-$(SYNTH_KEY): | $(FLOW_SRAM_VIEWS)
	rm -rf $(FLOW_STAMPS)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(FLOW_STAMPS)
	touch $@

$(FLOW_STAMPS)/floorplan-$(FLOORPLAN_KEY): | $(FLOW_STAMPS)/synth-$(SYNTH_KEY)
	rm -f $(FLOW_STAMPS)/floorplan-* $(FLOW_STAMPS)/place-*
	$(FLOW_PYTHON) flow/floorplan.py $(FLOW_BUILD)/1_synth.odb $(FLOW_BUILD)
	$(ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/place-$(PLACE_KEY): | $(FLOW_STAMPS)/floorplan-$(FLOORPLAN_KEY)
	rm -f $(FLOW_STAMPS)/place-*
	$(ORFS) do-place
	touch $@

include flow/route.mk

# ======================================================================
#  Checks
# ======================================================================
# A report that stops early fails the check on its missing sections.
check-place: place
	for mode in func shift; do \
	    FLOW_MODE=$$mode FLOW_DB=$(FLOW_PLACED) FLOW_BUILD=$(FLOW_BUILD) \
	        $(FLOW_OPENROAD) -exit flow/report_place.tcl > $(FLOW_BUILD)/reports/place_$$mode.log 2>&1; \
	done
	python3 flow/check_reports.py $(FLOW_BUILD)/reports/place_func.log $(FLOW_BUILD)/reports/place_shift.log

early: place
	signoff run signoff/teak_ct.toml --early $(FLOW_PLACED) --out build/signoff-early

check-floorplan: place
	$(FLOW_PYTHON) flow/check_floorplan.py $(FLOW_PLACED) flow/config.mk $(FLOW_BUILD)/floorplan.tcl

# The check must fail on a placement broken on purpose, and for each
# of the planted faults.
FLOORPLAN_BAD = tests/cases/floorplan_bad

check-floorplan-bad: place
	FLOW_DB=$(FLOW_PLACED) FLOW_MUTANT=$(FLOW_BUILD)/floorplan_bad.odb \
	    $(FLOW_OPENROAD) -exit $(FLOORPLAN_BAD)/mutate.tcl
	! $(FLOW_PYTHON) flow/check_floorplan.py $(FLOW_BUILD)/floorplan_bad.odb \
	    $(FLOORPLAN_BAD)/config.mk $(FLOW_BUILD)/floorplan.tcl > $(FLOW_BUILD)/reports/floorplan_bad.log 2>&1
	while read -r expected; do \
	    grep -qF "$$expected" $(FLOW_BUILD)/reports/floorplan_bad.log || { echo "not caught: $$expected"; exit 1; }; \
	done < $(FLOORPLAN_BAD)/expected.txt
	@echo "check_floorplan failed on every planted fault"
