# Planted faults that the bench must catch: make fault-negative (in CI)
# Each fault is a one-line patch of revision A's RTL in tests/faults, played on a copy of the tree
# against the bench run that is meant to catch it. The target passes only when, for every fault,
# the design check passes on the copy and that run fails with the fault's line in its log. It fails
# when the bench passes, does not run, or fails without that line.

FAULT_BUILD = build/faults
FAULTS = packer_done_valid_reset encode_eob_pending_reset buffer_pending_reset

# Three flags of a good block's tail without their reset: encode's eob_pending, high in the cycle
# that ends at edge n+12 where edge n took the block's last beat, the packer's done_valid (n+15) and
# the buffer's pending (n+16). A core reset first sampled low at the edge before keeps the flag
# through the reset, and a packet with no block behind it starts after the reset. The tail-reset
# case of reset_edges (core_rst_n low from 11, 14 and 15 cycles after the last beat) catches each.
FAULT_RUN_packer_done_valid_reset = reset_edges
FAULT_LINE_packer_done_valid_reset = m_axis_tvalid expected 0 got 1
FAULT_RUN_encode_eob_pending_reset = reset_edges
FAULT_LINE_encode_eob_pending_reset = m_axis_tvalid expected 0 got 1
FAULT_RUN_buffer_pending_reset = reset_edges
FAULT_LINE_buffer_pending_reset = m_axis_tvalid expected 0 got 1

.PHONY: fault-negative

define fault_case
	$(call eco_tree,tests/faults/$(1).patch,$(FAULT_BUILD)/$(1)/tree)
	$(PYTHON) -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
	  design["bench"]["plusargs"] = ["+test=$(FAULT_RUN_$(1))"]; json.dump(design, open(path, "w"), indent=2)' \
	  $(FAULT_BUILD)/$(1)/tree/design.json
	$(SIGNOFF) run tests/faults/dce_fault.toml -D fault=$(1) -j $(SIGNOFF_JOBS) --only design,bench \
	  --out $(FAULT_BUILD)/$(1)/signoff > $(FAULT_BUILD)/$(1)/signoff.log 2>&1; \
	  echo "fault-negative: $(1): signoff exit $$?"
	@cat $(FAULT_BUILD)/$(1)/signoff.log
	@grep -q '^PASS  *design ' $(FAULT_BUILD)/$(1)/signoff.log \
	  || { echo "fault-negative: FAIL, $(1): the faulted tree does not pass the design check"; exit 1; }
	@grep -q '^FAIL  *bench ' $(FAULT_BUILD)/$(1)/signoff.log \
	  || { echo "fault-negative: FAIL, $(1): the bench did not fail on the faulted tree"; exit 1; }
	@grep -m1 -F "$(FAULT_LINE_$(1))" $(FAULT_BUILD)/$(1)/signoff/bench/run.test=$(FAULT_RUN_$(1)).log \
	  || { echo "fault-negative: FAIL, $(1): run $(FAULT_RUN_$(1)) failed without the line '$(FAULT_LINE_$(1))'"; exit 1; }
	@echo "fault-negative: PASS, $(1): run $(FAULT_RUN_$(1)) fails on the faulted tree"

endef

fault-negative: tests/faults/dce_fault.toml $(foreach f,$(FAULTS),tests/faults/$(f).patch)
	$(foreach f,$(FAULTS),$(call fault_case,$(f)))
	@echo "fault-negative: all $(words $(FAULTS)) faults caught"
