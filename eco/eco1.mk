# ----------------------------------------------------------------------
#  eco1.mk    patched tree and function checks of release 1.3
# ----------------------------------------------------------------------

ECO1_BUILD  := build/eco1
ECO1_TREE   := $(ECO1_BUILD)/tree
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
eco1-function: eco1-tree
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -D eco1=$(ECO1_BUILD) \
	    --out $(ECO1_OUT); \
	    status=$$?; \
	    (cd $(ECO1_TREE) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py) || status=1; \
	    exit $$status
