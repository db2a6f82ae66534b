# ----------------------------------------------------------------------
#  views.mk    hand-off views of the routed block
# ----------------------------------------------------------------------

VIEWS_FLOW       ?= build/flow
VIEWS_OUT        ?= $(VIEWS_FLOW)/handoff
VIEWS_WORK        = $(VIEWS_OUT)/work
VIEWS_THREADS    ?= 2
VIEWS_OPENROAD    = openroad -no_init -threads $(VIEWS_THREADS) -exit

VIEWS_DB          = $(VIEWS_FLOW)/6_final.odb
VIEWS_SRAM        = sky130_sram_2kbyte_1rw1r_32x512_8
VIEWS_CELL_LIBS   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEWS_RCX         = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
VIEWS_TECH_LEFS   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef

.PHONY: views views-files handoff-tables

# ======================================================================
#  Corners
# ======================================================================
VIEWS_CORNERS     = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES       = teak_ct_func teak_ct_shift

# The SRAM has a typical view only. Each corner reads the flow's run-time
# copy of it, and the typical corner a copy made the same way here.
views_sram_ss_100C_1v60 = $(VIEWS_FLOW)/views/$(VIEWS_SRAM)_tt_slow.lib
views_sram_tt_025C_1v80 = $(VIEWS_WORK)/$(VIEWS_SRAM)_tt_typical.lib
views_sram_ff_n40C_1v95 = $(VIEWS_FLOW)/views/$(VIEWS_SRAM)_tt_fast.lib

# The kit's extraction rules and via resistances, worst RC for the slow
# corner and best for the fast one
views_rc_ss_100C_1v60   = max
views_rc_tt_025C_1v80   = nom
views_rc_ff_n40C_1v95   = min

views_libs = $(VIEWS_CELL_LIBS)/sky130_fd_sc_hd__$(1).lib $(views_sram_$(1))

# ======================================================================
#  Files
# ======================================================================
VIEWS_FILES = $(VIEWS_OUT)/teak_ct.gds \
              $(VIEWS_OUT)/teak_ct.lef \
              $(VIEWS_OUT)/teak_ct.v \
              $(VIEWS_OUT)/teak_ct.pg.v \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/teak_ct_$(corner).lib) \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/teak_ct_$(corner).spef) \
              $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/sdc/$(mode).sdc) \
              $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/sdc/$(mode)_$(corner).sdc))

# Every view is written again on each call, so none is left over from an
# earlier database. The list ends with a check that each file has content.
views:
	rm -rf $(VIEWS_OUT)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-files
	@for view in $(VIEWS_FILES); do \
	    test -s $$view || { echo "views: missing or empty $$view"; exit 1; }; \
	done
	cd $(VIEWS_OUT) && find . -path ./work -prune -o -type f ! -name manifest.sha256 -print | sort | xargs sha256sum > manifest.sha256
	@echo "views: $(words $(VIEWS_FILES)) files in $(VIEWS_OUT)"

views-files: $(VIEWS_FILES)

# ======================================================================
#  Layout, abstract and netlists
# ======================================================================
$(VIEWS_OUT)/teak_ct.gds: $(VIEWS_FLOW)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/teak_ct.lef $(VIEWS_OUT)/teak_ct.v $(VIEWS_OUT)/teak_ct.pg.v &: $(VIEWS_DB)
	mkdir -p $(VIEWS_WORK)
	VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_OUT) \
	    $(VIEWS_OPENROAD) flow/views_layout.tcl > $(VIEWS_WORK)/layout.log 2>&1

# ======================================================================
#  Parasitics
# ======================================================================
$(VIEWS_OUT)/teak_ct_%.spef: $(VIEWS_DB)
	mkdir -p $(VIEWS_WORK)
	test -s $(VIEWS_RCX).$(views_rc_$*).calibre
	VIEWS_DB=$(VIEWS_DB) VIEWS_RULES=$(VIEWS_RCX).$(views_rc_$*).calibre \
	    VIEWS_TECH_LEF=$(VIEWS_TECH_LEFS)/sky130_fd_sc_hd__$(views_rc_$*).tlef VIEWS_SPEF=$@ \
	    $(VIEWS_OPENROAD) flow/views_extract.tcl > $(VIEWS_WORK)/extract_$*.log 2>&1

# ======================================================================
#  Timing models
# ======================================================================
# The models are written from a copy of the func SDC without its driving
# cells, because write_timing_model would add the input driver's delay to
# every arc. Each corner has a session of its own: with several loaded,
# the fast model takes the slow corner's clock-to-output.
$(VIEWS_WORK)/teak_ct_func_model.sdc: constraints/teak_ct_func.sdc
	mkdir -p $(@D)
	sed '/^ *set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

$(VIEWS_WORK)/$(VIEWS_SRAM)_tt_typical.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(VIEWS_SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' -e '1s/^library *(\(.*\)_lib)/library (\1_typical)/' $< > $@

define views_model
$(VIEWS_OUT)/teak_ct_$(1).lib: $(VIEWS_OUT)/teak_ct_$(1).spef $(VIEWS_WORK)/teak_ct_func_model.sdc $(call views_libs,$(1))
	VIEWS_DB=$(VIEWS_DB) VIEWS_LIBS="$(call views_libs,$(1))" VIEWS_SPEF=$$< \
	    VIEWS_SDC=$(VIEWS_WORK)/teak_ct_func_model.sdc VIEWS_CORNER=$(1) VIEWS_MODEL=$$@ \
	    $(VIEWS_OPENROAD) flow/views_model.tcl > $(VIEWS_WORK)/model_$(1).log 2>&1
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(corner))))

# ======================================================================
#  Constraints
# ======================================================================
# The SDC as written sources the sign-off's port budget procedures. The
# resolved copies are written back by the timer, one for each corner, with
# the reference pins that those procedures chose there, so they stand alone.
$(VIEWS_OUT)/sdc/teak_ct_%.sdc: constraints/teak_ct_%.sdc
	mkdir -p $(@D)
	cp $< $@

define views_resolved
$(VIEWS_OUT)/sdc/$(1)_$(2).sdc: constraints/$(1).sdc $(VIEWS_OUT)/teak_ct_$(2).spef $(call views_libs,$(2))
	mkdir -p $$(@D)
	VIEWS_DB=$(VIEWS_DB) VIEWS_LIBS="$(call views_libs,$(2))" VIEWS_SPEF=$(VIEWS_OUT)/teak_ct_$(2).spef \
	    VIEWS_SDC=$$< VIEWS_RESOLVED=$$@ \
	    $(VIEWS_OPENROAD) flow/views_sdc.tcl > $(VIEWS_WORK)/resolve_$(1)_$(2).log 2>&1
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_resolved,$(mode),$(corner)))))

# ======================================================================
#  Tables of the integration notes
# ======================================================================
# The crossing and idle-power tables are taken from the reports that
# check-crossings, check-idle-power and check-gating left in VIEWS_CHECKS,
# which must have been made from the same flow folder. The latency table
# is timed on sign-off's parasitics, like the checks.
VIEWS_CHECKS     ?= $(CHECK_REPORTS)
VIEWS_PARASITICS ?= $(CHECK_SPEF_DIR)
VIEWS_PYTHON     ?= python3

VIEWS_SIGNOFF    ?= build/signoff/report.json
VIEWS_DOC        ?= doc/integration.rst

# The tables name the run and the commit that built it, for example
# RUN=rx64-final. The commit is read when make starts and handed down, so
# a sign-off that runs for hours still names the checkout it began from.
ifeq ($(origin COMMIT),undefined)
COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)
endif
export COMMIT

ifneq ($(filter signoff handoff-tables handoff-tables-eco1,$(MAKECMDGOALS)),)
ifeq ($(strip $(RUN)),)
$(error give the run a name for the hand-off tables, for example RUN=rx64-final)
endif
endif

handoff-tables:
	$(VIEWS_PYTHON) scripts/handoff_tables.py --flow $(VIEWS_FLOW) --checks $(VIEWS_CHECKS) --threads $(VIEWS_THREADS) \
	    --parasitics $(VIEWS_PARASITICS) --run "$(RUN)" --commit "$(COMMIT)" --doc $(VIEWS_DOC) \
	    $(if $(VIEWS_SIGNOFF),--signoff $(VIEWS_SIGNOFF))
