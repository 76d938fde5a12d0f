# Revision B (far literals) on a patched copy of the frozen tree

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
ECO_BUILD ?= build/eco
ECO_TREE ?= $(ECO_BUILD)/tree

ECO_COPIED = rtl tb model tests constraints design.json
ECO_FROZEN = design.json $(shell find rtl tb model tests constraints -type f -not -name '*.pyc' 2>/dev/null)
ECO_VECTORS = $(ECO_TREE)/tests/cases/vectors

.PHONY: eco-tree eco-vectors eco-model-check eco-select-proof eco-function

eco-tree: $(ECO_TREE)/design.json

# Copy, patch with $(1) into $(2), and point design.json at the copy.
define eco_tree
	rm -rf $(2)
	mkdir -p $(2)
	cp -r $(ECO_COPIED) $(2)/
	patch -p1 -s --no-backup-if-mismatch -d $(2) < $(1)
	$(PYTHON) eco/relocate.py $(2)
endef

$(ECO_TREE)/design.json: eco/revb.patch eco/relocate.py $(ECO_FROZEN)
	$(call eco_tree,eco/revb.patch,$(ECO_TREE))

# Each run plays its case twice, the second time with FAR_LITERALS set. With the bit clear
# revision B must behave as revision A, so the first pass must repeat the frozen vectors line
# for line.
eco-vectors: $(ECO_VECTORS)/revb.stamp

$(ECO_VECTORS)/revb.stamp: $(ECO_TREE)/design.json
	$(PYTHON) $(ECO_TREE)/model/vectors.py --out $(ECO_VECTORS)
	@for frozen in tests/cases/vectors/*.vec; do \
	  lines=$$(wc -l < $$frozen) || exit 1; \
	  head -n $$lines $(ECO_VECTORS)/$$(basename $$frozen) | cmp -s - $$frozen \
	    || { echo "eco-vectors: the first pass of $$(basename $$frozen) is not revision A's"; exit 1; }; \
	done
	@echo "eco-vectors: the first pass of every run repeats revision A's vectors"
	touch $@

eco-model-check: $(ECO_TREE)/design.json
	$(PYTHON) $(ECO_TREE)/model/check_model.py

# sby reads its files from the working directory
eco-select-proof: $(ECO_TREE)/design.json
	mkdir -p $(ECO_BUILD)
	cd $(ECO_TREE) && sby -f -d $(abspath $(ECO_BUILD))/select_proof tb/formal/select_proof.sby

eco-function: $(ECO_VECTORS)/revb.stamp
	$(SIGNOFF) run signoff/dce_eco.toml -j $(SIGNOFF_JOBS) --only design,bench,coverage,mutants \
	  --out $(ECO_BUILD)/signoff/function
