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
# The functional checks and the flow run side by side, each in a make of
# its own. A shared job server would let the flow's sub-make start its
# goals in parallel, and synthesis must finish before its database is read.
ci:
	$(MAKE) ci-function & function=$$!; \
	    $(MAKE) ci-flow; flow=$$?; \
	    wait $$function && exit $$flow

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
include flow/trim.mk
include flow/views.mk

# ======================================================================
#  Own checks
# ======================================================================
include scripts/checks.mk

# ======================================================================
#  Sign-off
# ======================================================================
# Every result from the checkout to GDS, the ECO stage and the clock trim
# on the routed result, the hand-off views, then the whole sign-off and
# the own checks, followed by release 1.3 built on the same database and
# signed off. The checks and integration tables are written even when the
# sign-off or a check fails, and the target then fails. If the ECO stage
# fails its own checks, the routed result without it is restored and
# signed off untrimmed; if the clock trim fails its own, the ECO stage's
# result is restored and signed off. Either way the target fails. It
# takes hours, so it runs outside CI.
signoff: finish
	status=0; \
	    if $(MAKE) eco; then \
	        $(MAKE) clock-trim || { status=1; echo "signoff: the clock trim failed, the ECO result is signed off without it"; \
	            $(MAKE) clock-trim-restore || exit 1; }; \
	    else \
	        status=1; echo "signoff: the ECO stage failed, the routed result is signed off without it or the clock trim"; \
	        $(MAKE) eco-restore || exit 1; \
	    fi; \
	    $(MAKE) views || exit 1; \
	    signoff run $(CONFIG) --out build/signoff || status=1; \
	    $(MAKE) -k checks || status=1; \
	    $(MAKE) handoff-tables || status=1; \
	    $(MAKE) eco1 || status=1; \
	    $(MAKE) eco1-views || status=1; \
	    $(MAKE) handoff-tables-eco1 || status=1; \
	    exit $$status

# The routed result as the flow left it, with its fill, report and GDS.
.PHONY: eco-restore
eco-restore:
	cp $(FLOW_BUILD)/5_route_base.odb $(FLOW_BUILD)/5_route.odb
	$(ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
