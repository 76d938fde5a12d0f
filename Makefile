# Buckeye-DCE: build, checks and flow
SHELL := /bin/bash
.DEFAULT_GOAL := place

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

include flow/flow.mk
include flow/handoff.mk
include eco/eco.mk
include eco/eco_flow.mk
include eco/eco_a1.mk
include grade/grade.mk
include compact/compact.mk
include lp/lp.mk
include signoff/scripts/checks.mk

RTL = rtl/dce_pkg.sv $(filter-out rtl/dce_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: vectors model-check select-proof mutant-proof function faults four-state-synth early ci signoff picture clean

# Bench vectors from the model
vectors:
	$(PYTHON) model/vectors.py --out tests/cases/vectors

model-check:
	$(PYTHON) model/check_model.py

# Plain against closing select, cycle for cycle
select-proof:
	mkdir -p build/formal
	sby -f -d build/formal/select_proof tb/formal/select_proof.sby

# xb_ask reset mutant against the plain slot, and a control that must fail
mutant-proof:
	mkdir -p build/formal
	sby -f -j 2 --prefix build/formal/xb_ask tb/formal/xb_ask_proof.sby

# Sign-off groups that need only the sources
function:
	$(SIGNOFF) run signoff/dce.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Planted faults: the [[fault]] entries of revision A's configuration, each in a copy of the project
faults:
	$(SIGNOFF) run signoff/dce.toml -j $(SIGNOFF_JOBS) --only faults --out build/signoff/faults

# The own four-state run on the synthesised netlist, as one command for the fault output_tlast_reset
four-state-synth: $(FLOW_BUILD)/1_synth.odb
	$(MAKE) --no-print-directory four-state CHECK_NETLIST=$(FLOW_BUILD)/1_synth.v CHECK_BUILD=build/checks_synth

# Constraints and taps on the placed database
early: $(FLOW_BUILD)/3_place.odb
	$(SIGNOFF) run signoff/dce.toml -j $(SIGNOFF_JOBS) --early $(FLOW_BUILD)/3_place.odb

CI_STEPS = model-check select-proof mutant-proof function faults g1ghz-select-proof g1ghz-ci compact-ci lp-ci check-port-paths place \
  check-floorplan early

# Each step stops make on a failure, so reaching the summary means all passed.
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Whole sign-off from the committed files. SIGNOFF_LEVELS lists the levels to build and sign off
# (default: all five). Revision A's flow is always built, since every other level starts from its
# routed database (its frozen start) or netlist. Lane 1 builds revision A, then revision B's and
# revision A1's ECOs on its routed database; lane 2, in the background, builds the 1 GHz grade's
# flow and then the compact derivative's (which copies revision A's netlist, built within the
# first minutes). Two flows at eight threads run at any time, so no more than two detailed routes
# (about 20 GB each) share the machine's 48 GB. Lane 2 logs to build/<level>.log. The sign-off
# command and our own checks run on lane 1's levels while lane 2 goes on, then on lane 2's.
# Every step runs, and make fails if any does. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
# The record of the run: build/signoff-steps.log (start and end of each make step in each lane)
# and build/signoff-stages.csv (every tool process: start, end, peak memory; see
# flow/scripts/stage_monitor.py, which prints it as a table).
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS ?= dce dce_eco dce_a1 dce_1ghz dce_compact
signoff_has = $(filter $(1),$(SIGNOFF_LEVELS))
SIGNOFF_LANE1 = final netlist $(if $(call signoff_has,dce_eco),eco-tree eco-vectors eco-revb) \
  $(if $(call signoff_has,dce_a1),a1-tree a1-vectors eco-a1)
SIGNOFF_LANE2 = $(if $(call signoff_has,dce_1ghz),g1ghz) $(if $(call signoff_has,dce_compact),compact)
signoff:
	$(if $(strip $(filter-out dce dce_eco dce_a1 dce_1ghz dce_compact,$(SIGNOFF_LEVELS))),\
	  $(error SIGNOFF_LEVELS: unknown level $(filter-out dce dce_eco dce_a1 dce_1ghz dce_compact,$(SIGNOFF_LEVELS))))
	status=0; \
	mkdir -p build; \
	step() { local n=$$1 rc; shift; echo "$$(date -u +%FT%T) lane$$n start $$*" >> build/signoff-steps.log; \
	  "$$@"; rc=$$?; echo "$$(date -u +%FT%T) lane$$n end $$* rc=$$rc" >> build/signoff-steps.log; return $$rc; }; \
	echo "$$(date -u +%FT%T) levels $(strip $(SIGNOFF_LEVELS)) at $$(git rev-parse HEAD)" >> build/signoff-steps.log; \
	$(PYTHON) flow/scripts/stage_monitor.py watch --root . --ancestor $$$$ --out build/signoff-stages.csv & monitor=$$!; \
	rm -f $(foreach l,$(SIGNOFF_LANE2),build/$(l).status); \
	{ for level in $(SIGNOFF_LANE2); do \
	    step 2 $(MAKE) --no-print-directory $$level > build/$$level.log 2>&1; echo $$? > build/$$level.status; \
	  done; } & lane=$$!; \
	for target in $(SIGNOFF_LANE1); do step 1 $(MAKE) --no-print-directory $$target || status=1; done; \
	step 1 $(SIGNOFF) run signoff/dce.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	step 1 $(MAKE) --no-print-directory own-checks || status=1; \
	$(if $(call signoff_has,dce_eco),\
	step 1 $(SIGNOFF) run signoff/dce_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	step 1 $(MAKE) --no-print-directory own-checks CHECK_NETLIST=$(ECO_BUILD)/6_eco.v CHECK_ODB=$(ECO_BUILD)/6_eco.odb \
	  CHECK_BUILD=build/checks_eco CHECK_LOCATE="u_regs.far_literals u_select/far_block" || status=1;) \
	$(if $(call signoff_has,dce_a1),\
	step 1 $(SIGNOFF) run signoff/dce_a1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	step 1 $(MAKE) --no-print-directory own-checks CHECK_NETLIST=$(A1_BUILD)/6_a1.v CHECK_ODB=$(A1_BUILD)/6_a1.odb \
	  CHECK_BUILD=build/checks_a1 CHECK_LOCATE=spare_flop_core0 || status=1;) \
	wait $$lane; \
	for level in $(SIGNOFF_LANE2); do \
	  test "$$(cat build/$$level.status 2>/dev/null)" = 0 \
	    || { echo "the $$level flow failed, see build/$$level.log"; tail -20 build/$$level.log; status=1; }; \
	done; \
	$(if $(call signoff_has,dce_1ghz),\
	step 2 $(SIGNOFF) run signoff/dce_1ghz.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	step 2 $(MAKE) --no-print-directory own-checks-1ghz || status=1;) \
	$(if $(call signoff_has,dce_compact),\
	step 2 $(SIGNOFF) run signoff/dce_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	step 2 $(MAKE) --no-print-directory own-checks-compact || status=1;) \
	kill $$monitor; wait $$monitor; \
	echo "$$(date -u +%FT%T) make signoff status=$$status" >> build/signoff-steps.log; \
	exit $$status

# Layout picture for the README (needs xvfb-run and ImageMagick, from Debian's xvfb and imagemagick).
# The view is drawn large enough to show standard cells, then scaled down.
# The 1 GHz grade's: make picture PICTURE_BUILD=build/g1ghz PICTURE_OUT=doc/images/dce_1ghz_layout.png
PICTURE_BUILD ?= $(FLOW_BUILD)
PICTURE_OUT ?= doc/images/dce_layout.png
picture: $(PICTURE_BUILD)/6_final.odb
	mkdir -p doc/images
	PICTURE_DB=$(PICTURE_BUILD)/6_final.odb PICTURE_PNG=$(PICTURE_BUILD)/picture.png FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
	  xvfb-run -a openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl
	convert $(PICTURE_BUILD)/picture.png -resize 640x -colors 32 $(PICTURE_OUT)

clean:
	rm -rf build/*
