# Low-power revision dce_lp: revision A's function, clocks and outline with a clock gate on every
# macro clock pin, built by the whole flow from synthesis in a folder of its own, on a patched copy
# of the frozen tree. Its pins take revision A's places from the grade's committed pin table.

LP_BUILD ?= build/lp
LP_TREE = $(LP_BUILD)/tree
# The flow's routing and repair scripts set eight threads, so the revision runs at eight throughout.
LP_THREADS = 8
LP_RTL = $(LP_TREE)/rtl/dce_pkg.sv $(filter-out $(LP_TREE)/rtl/dce_pkg.sv,$(sort $(wildcard $(LP_TREE)/rtl/*.sv)))

.PHONY: lp-tree lp-scripts lp-function lp-assert-negative lp-global-route lp

lp-tree: $(LP_TREE)/design.json

$(LP_TREE)/design.json: lp/dce_lp.patch eco/relocate.py $(ECO_FROZEN)
	$(call eco_tree,lp/dce_lp.patch,$(LP_TREE))

# The locked bench, coverage and mutants on the revision's RTL
lp-function: lp-tree
	$(SIGNOFF) run signoff/dce_lp.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/lp_function

# Gate check on a bad input: the hash write flag without the sweep. Every bench run opens with a
# core reset and the sweep, so the resets run alone is played. The target passes only when the
# bench fails with the wrapper's message, and fails when the bench passes or does not run.
LP_BAD_PATCH ?= lp/bad/gate_misses_port.patch
LP_BAD_TREE = build/lp_bad/tree
LP_BAD_OUT = build/lp_bad/signoff
LP_BAD_LOG = build/lp_bad/signoff.log
LP_BAD_MESSAGE = write enabled at an edge that u_write_gate suppressed

lp-assert-negative: lp/dce_lp.patch $(LP_BAD_PATCH) lp/bad/dce_lp_bad.toml
	$(call eco_tree,lp/dce_lp.patch,$(LP_BAD_TREE))
	patch -p1 -s --no-backup-if-mismatch -d $(LP_BAD_TREE) < $(LP_BAD_PATCH)
	$(PYTHON) -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
	  design["bench"]["plusargs"] = ["+test=resets"]; json.dump(design, open(path, "w"), indent=2)' \
	  $(LP_BAD_TREE)/design.json
	$(SIGNOFF) run lp/bad/dce_lp_bad.toml -j $(SIGNOFF_JOBS) --only design,bench --out $(LP_BAD_OUT) \
	  > $(LP_BAD_LOG) 2>&1; echo "lp-assert-negative: signoff exit $$?"
	@cat $(LP_BAD_LOG)
	@grep -q '^PASS  *design ' $(LP_BAD_LOG) \
	  || { echo "lp-assert-negative: FAIL, the bad tree does not pass the design check"; exit 1; }
	@grep -q '^FAIL  *bench ' $(LP_BAD_LOG) \
	  || { echo "lp-assert-negative: FAIL, the bench did not fail on the bad tree"; exit 1; }
	@grep -F "$(LP_BAD_MESSAGE)" $(LP_BAD_OUT)/bench/run.test=resets.log \
	  || { echo "lp-assert-negative: FAIL, the bench failed without the wrapper's message"; exit 1; }
	@echo "lp-assert-negative: PASS, the bench fails on the bad tree with the wrapper's message"

# The flow's scripts with the revision's laid over them, revision A's clock hookup kept beside its
# own under a name of its own. Pin placement and the pin table are the grade's, and the post-route
# repair is the compact derivative's, which routes the nets that its repair changed or left without
# wires in sessions of their own.
lp-scripts:
	$(call grade_scripts,$(LP_BUILD),$(wildcard lp/scripts/*) grade/scripts/pin_place.tcl grade/scripts/pins.tcl \
	  compact/scripts/repair_postroute.tcl compact/scripts/route_repaired.tcl)
	cmp -s flow/scripts/clock_hookup.tcl $(LP_BUILD)/scripts/clock_hookup_revision_a.tcl \
	  || cp flow/scripts/clock_hookup.tcl $(LP_BUILD)/scripts/clock_hookup_revision_a.tcl

LP_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk FLOW_BUILD=$(LP_BUILD) FLOW_RTL="$(LP_RTL)" \
  FLOW_SCRIPTS=$(LP_BUILD)/scripts FLOW_THREADS=$(LP_THREADS) \
  FLOW_EXTRA="$(LP_BUILD)/scripts/load_revision_a.tcl $(LP_BUILD)/scripts/clock_hookup_revision_a.tcl $(LP_BUILD)/scripts/pins.tcl" \
  FLOW_REPAIR_EXTRA=$(LP_BUILD)/scripts/route_repaired.tcl

lp-synth: lp-tree lp-scripts
	$(LP_FLOW) $(LP_BUILD)/1_synth.odb

lp-global-route: lp-tree lp-scripts
	$(LP_FLOW) $(LP_BUILD)/5_1_grt.odb

lp: lp-tree lp-scripts
	$(LP_FLOW) $(LP_BUILD)/6_final.odb $(LP_BUILD)/6_final.gds $(LP_BUILD)/6_final.v

# Power split and macro port duty of a sign-off power run. On revision A's run it adds the revision's
# expected power; on a run with gated macro clocks it fails unless every pin follows its enable.
LP_POWER_RUN ?= build/signoff/dce/power

.PHONY: lp-duty lp-gate-budget

lp-duty:
	$(PYTHON) lp/duty.py $(LP_POWER_RUN) --instances

# Clock gate options on one macro clock pin at SS, from the kit's Liberty
lp-gate-budget:
	$(PYTHON) lp/gate_budget.py

# Gated memory wrappers against revision A's (Gated memory wrapper proofs): the proofs, then the bad
# harnesses that must each end in a counterexample on the read data. Every sby task runs on its own
# at two jobs, and a task that ends in any other state (error, time-out, undecided) fails the target.
LP_FORMAL = build/lp_formal
LP_WRAPPERS = regfile_128x64 regfile_64x64 ram_256x32 ram_256x128
LP_FORMAL_SBY = LP_TREE=$(abspath $(LP_TREE)) sby -f -j 2 --prefix $(LP_FORMAL)/wrapper lp/formal/wrapper_proof.sby

# $(1) target, $(2) sby tasks, $(3) status and $(4) log line each task must give, $(5) verb
define lp_formal_run
	@mkdir -p $(LP_FORMAL)
	@good=0; bad=0; \
	for task in $(2); do \
	  start=$$(date +%s); \
	  $(LP_FORMAL_SBY) $$task > $(LP_FORMAL)/$$task.log 2>&1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  status=$$(cut -d' ' -f1 $(LP_FORMAL)/wrapper_$$task/status 2>/dev/null); \
	  if [ "$$status" = $(3) ] && grep -q '$(4)' $(LP_FORMAL)/$$task.log; then good=$$((good + 1)); \
	  else bad=$$((bad + 1)); fi; \
	  echo "$(1): $$task ended $${status:-without a status} in $$seconds s"; \
	done; \
	echo "$(1): $$good of $$((good + bad)) $(5)"; \
	[ $$bad -eq 0 ]
endef

.PHONY: lp-wrapper-proof lp-wrapper-proof-negative

lp-wrapper-proof: lp-tree
	$(call lp_formal_run,$@,$(foreach wrapper,$(LP_WRAPPERS),$(wrapper)_proof $(wrapper)_tied),PASS,successful proof by k-induction,proven)

lp-wrapper-proof-negative: lp-tree
	$(call lp_formal_run,$@,$(foreach wrapper,$(LP_WRAPPERS),$(wrapper)_read_miss $(wrapper)_write_miss),FAIL,Assert failed in [a-z_]*: u_checks.read_data_equal,refuted)

# What CI runs of the revision: the lock and design groups on its tree, the wrapper proofs and their
# bad harnesses, and the wrapper assertion on a bad tree
.PHONY: lp-ci
lp-ci: lp-tree
	$(SIGNOFF) run signoff/dce_lp.toml -j $(SIGNOFF_JOBS) --only lock,design --out build/signoff/lp_ci
	$(MAKE) --no-print-directory lp-wrapper-proof lp-wrapper-proof-negative lp-assert-negative
