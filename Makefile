# ----------------------------------------------------------------------
#  Makefile    build, test and sign-off targets of teak_ct
# ----------------------------------------------------------------------

SHELL    := /bin/bash
CONFIG   := signoff/teak_ct.toml
PYTHON   ?= python3

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

.PHONY: ci ci-function ci-flow bench function pytest model signoff

# ======================================================================
#  Continuous integration
# ======================================================================
# The functional checks and the flow run side by side.
ci:
	$(MAKE) -j2 ci-function ci-flow

ci-function: function pytest eco1-function

ci-flow: check-place early check-floorplan

# ======================================================================
#  Function
# ======================================================================
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff-bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function

pytest:
	$(PYTHON) -m pytest -q tests

model:
	$(MAKE) -C model

include eco/eco1.mk

# ======================================================================
#  Physical flow
# ======================================================================
include flow/flow.mk
include flow/eco.mk
include flow/views.mk

# ======================================================================
#  Own checks
# ======================================================================
include scripts/checks.mk

# ======================================================================
#  Sign-off
# ======================================================================
# Every result from the checkout to GDS, the hand-off views, then the whole
# sign-off and the own checks. The checks and integration tables are
# written even when the sign-off or a check fails, and the target then
# fails. The ECO stage is left out while it fails its own check
# (runs/eco_stage.rst). It takes hours, so it runs outside CI.
signoff: finish
	$(MAKE) views
	signoff run $(CONFIG) --out build/signoff; status=$$?; \
	    $(MAKE) -k checks || status=1; \
	    $(MAKE) handoff-tables || status=1; \
	    exit $$status
