# ----------------------------------------------------------------------
#  checks.mk    project checks beside the sign-off command
# ----------------------------------------------------------------------

CHECK_FLOW        ?= build/flow
CHECK_SPEF_DIR    ?= build/signoff/parasitics
CHECK_SOURCE_TREE ?= .
CHECK_PYTHON      ?= python3
CHECK_FIRST        = $(firstword $(wildcard $(addprefix $(CHECK_FLOW)/,$(1))))

export CHECK_REPORTS ?= build/checks
export CHECK_THREADS ?= 4

# Each check reads the latest stage that exists, picked by name, never by
# date. A missing database reaches the script as an empty argument, and
# the script fails on it.
CHECK_SYNTH_DB ?= $(call CHECK_FIRST,3_place.odb 1_synth.odb)
CHECK_PLACE_DB ?= $(call CHECK_FIRST,3_place.odb)
CHECK_LATEST   ?= $(call CHECK_FIRST,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)
CHECK_TREE_DB  ?= $(call CHECK_FIRST,6_final.odb 5_route.odb 4_cts.odb)
CHECK_NETLIST  ?= $(call CHECK_FIRST,6_final.v 6_final.odb 5_route.odb 4_cts.odb 3_place.odb)
CHECK_POWER_DB ?= $(call CHECK_FIRST,6_final.odb 5_route.odb 3_place.odb)
CHECK_START_DB ?= $(call CHECK_FIRST,1_synth.odb)
CHECK_FINAL_DB ?= $(call CHECK_FIRST,6_final.odb)

# A routed database is timed on sign-off's own extraction, one SPEF a
# corner, and never on the flow's. The script fails when a corner's file
# is missing or the sign-off run timed another database.
CHECK_ROUTED    = $(if $(and $(filter 5_% 6_%,$(notdir $(1))),$(CHECK_SPEF_DIR)),--parasitics $(CHECK_SPEF_DIR))

.PHONY: checks check-scan check-x check-gating check-util check-idle-power check-crossings check-clocks

checks: check-x check-gating check-util check-crossings check-scan check-idle-power check-clocks

# ======================================================================
#  Simulation
# ======================================================================
check-scan:
	$(CHECK_PYTHON) scripts/scan_shift.py $(CHECK_NETLIST)

check-x:
	$(CHECK_PYTHON) scripts/xcheck.py --tree $(CHECK_SOURCE_TREE)

check-idle-power:
	$(CHECK_PYTHON) scripts/idle_power.py $(CHECK_POWER_DB) $(call CHECK_ROUTED,$(CHECK_POWER_DB)) \
	    --tree $(CHECK_SOURCE_TREE)

# ======================================================================
#  Netlist and layout
# ======================================================================
check-gating:
	$(CHECK_PYTHON) scripts/gating.py $(CHECK_SYNTH_DB)

check-util:
	$(CHECK_PYTHON) scripts/utilization.py $(CHECK_PLACE_DB) --start $(CHECK_START_DB) \
	    $(if $(CHECK_FINAL_DB),--final $(CHECK_FINAL_DB))

# ======================================================================
#  Timing
# ======================================================================
check-crossings:
	$(CHECK_PYTHON) scripts/crossings.py $(CHECK_LATEST) $(call CHECK_ROUTED,$(CHECK_LATEST))

check-clocks:
	$(CHECK_PYTHON) scripts/clocks.py $(CHECK_TREE_DB) $(call CHECK_ROUTED,$(CHECK_TREE_DB))
