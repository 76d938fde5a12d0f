# Speed grade dce_1ghz: revision A's function at core_clk 1,000 ps (cfg_clk 2,000 ps), built by the
# whole flow from synthesis in a folder of its own, on a patched copy of the frozen tree. Its pins
# take revision A's places from the committed pin table.

G1_BUILD ?= build/g1ghz
G1_TREE = $(G1_BUILD)/tree
# The flow's routing and repair scripts set eight threads, so the grade runs at eight throughout.
G1_THREADS = 8
G1_SDC = constraints/dce_1ghz_func.sdc
G1_RTL = $(G1_TREE)/rtl/dce_pkg.sv $(filter-out $(G1_TREE)/rtl/dce_pkg.sv,$(sort $(wildcard $(G1_TREE)/rtl/*.sv)))
G1_BASE_BUILD = build/g1ghz_base

.PHONY: g1ghz-tree g1ghz-scripts g1ghz-baseline g1ghz-global-route g1ghz pin-table

# the patched copy of the frozen tree, its design.json pointed at the copy
g1ghz-tree: $(G1_TREE)/design.json

$(G1_TREE)/design.json: grade/g1ghz.patch eco/relocate.py $(ECO_FROZEN)
	$(call eco_tree,grade/g1ghz.patch,$(G1_TREE))

# Flow scripts of a grade build: the flow's own, with the grade's files in place of those of the
# same name. A file is rewritten only when its content changes, and the stages follow content.
# $(1): build folder, $(2): the grade's files to lay over
define grade_scripts
	rm -rf $(1)/scripts.new
	mkdir -p $(1)/scripts
	cp -r flow/scripts $(1)/scripts.new
	cp flow/scripts/load.tcl $(1)/scripts.new/load_revision_a.tcl
	cp flow/scripts/repair_postroute.tcl $(1)/scripts.new/repair_postroute_revision_a.tcl
	cp $(2) $(1)/scripts.new/
	rsync -rc --delete $(1)/scripts.new/ $(1)/scripts/
	rm -rf $(1)/scripts.new
endef

g1ghz-scripts:
	$(call grade_scripts,$(G1_BUILD),$(wildcard grade/scripts/*))

# Revision A's netlist and floorplan at 1,000 ps through global route, with the flow's scripts and
# only the pin table laid over them: the baseline from which the grade's path classes are taken.
g1ghz-baseline:
	$(call grade_scripts,$(G1_BASE_BUILD),grade/scripts/pin_place.tcl grade/scripts/pins.tcl)
	$(MAKE) --no-print-directory -f flow/flow.mk FLOW_BUILD=$(G1_BASE_BUILD) FLOW_SDC=$(G1_SDC) \
	  FLOW_SCRIPTS=$(G1_BASE_BUILD)/scripts FLOW_THREADS=$(G1_THREADS) $(G1_BASE_BUILD)/5_1_grt.odb

# the grade's own flow, one target of flow.mk at a time
G1_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk FLOW_BUILD=$(G1_BUILD) FLOW_RTL="$(G1_RTL)" \
  FLOW_SDC=$(G1_SDC) FLOW_CONFIG=grade/config.mk FLOW_SCRIPTS=$(G1_BUILD)/scripts FLOW_THREADS=$(G1_THREADS) \
  FLOW_EXTRA="$(G1_BUILD)/scripts/load_revision_a.tcl $(G1_BUILD)/scripts/pins.tcl" \
  FLOW_REPAIR_EXTRA=$(G1_BUILD)/scripts/repair_postroute_revision_a.tcl

g1ghz-global-route: g1ghz-tree g1ghz-scripts
	$(G1_FLOW) $(G1_BUILD)/5_1_grt.odb

# the whole grade: final database, GDS and netlist
g1ghz: g1ghz-tree g1ghz-scripts
	$(G1_FLOW) $(G1_BUILD)/6_final.odb $(G1_BUILD)/6_final.gds $(G1_BUILD)/6_final.v

# The pin table is generated from revision A's routed database and committed.
pin-table: $(FLOW_BUILD)/6_final.odb
	openroad -no_init -no_splash -exit -python grade/pin_table.py $< grade/scripts/pins.tcl

# Path classes of a stage's setup endpoints below CLASSES_SLACK_PS:
#   make g1ghz-classes CLASSES_DB=... [CLASSES_SPEF=... | CLASSES_ESTIMATE=placement] [CLASSES_SLACK_PS=...]
# CLASSES_SDC names another level's constraints.
CLASSES_DB ?= $(G1_BUILD)/5_1_grt.odb
CLASSES_SDC ?= $(G1_SDC)
CLASSES_SPEF ?=
CLASSES_SLACK_PS ?= 0
CLASSES_ESTIMATE ?= global_routing
CLASSES_OUT ?= $(basename $(CLASSES_DB))_classes
g1ghz-classes:
	PATHS_DB=$(CLASSES_DB) PATHS_SPEF=$(CLASSES_SPEF) PATHS_SLACK_MAX=$(CLASSES_SLACK_PS) PATHS_ESTIMATE=$(CLASSES_ESTIMATE) PATHS_OUT=$(CLASSES_OUT).json \
	  PATHS_SUMMARY=$(CLASSES_OUT).txt FLOW_BUILD=$(dir $(CLASSES_DB)) FLOW_SDC=$(CLASSES_SDC) \
	  FLOW_SCRIPTS=flow/scripts openroad -no_init -no_splash -threads 4 -exit \
	  -log $(CLASSES_OUT).log grade/path_classes.tcl
	$(PYTHON) grade/path_classes.py $(CLASSES_OUT).json $(CLASSES_OUT).txt > $(CLASSES_OUT).rst
	cat $(CLASSES_OUT).rst

# Sign-off groups of the grade that need only the sources: the bench is revision A's, unchanged,
# and runs on the grade's RTL with revision A's vectors.
.PHONY: g1ghz-function g1ghz-ci g1ghz-select-proof
g1ghz-ci: $(G1_TREE)/design.json
	$(SIGNOFF) run signoff/dce_1ghz.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(G1_BUILD)/signoff/ci

g1ghz-function: $(G1_TREE)/design.json
	$(SIGNOFF) run signoff/dce_1ghz.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(G1_BUILD)/signoff/function

# The select proof on the grade's select (sby reads its files from the working directory)
g1ghz-select-proof: $(G1_TREE)/design.json
	mkdir -p $(G1_BUILD)
	cd $(G1_TREE) && sby -f -d $(abspath $(G1_BUILD))/select_proof tb/formal/select_proof.sby

# Our own checks on the grade: scan shift through every chain, four-state run, utilization, SLVT
# share and clock-path slew, with the grade's constraints. The sweep copies are located by their
# names as the database stores them, brackets escaped.
.PHONY: own-checks-1ghz
own-checks-1ghz:
	$(MAKE) --no-print-directory own-checks CHECK_NETLIST=$(G1_BUILD)/6_final.v CHECK_ODB=$(G1_BUILD)/6_final.odb \
	  CHECK_CONFIG=grade/config.mk CHECK_BUILD=build/checks_1ghz CHECK_LOCATE="$(foreach b,0 1 2 3 4 5 6 7,u_hash/g_bank\[$(b)\].sweep_copy)"

# Power of the grade beside revision A's, from each sign-off run's power report on the same workload
.PHONY: g1ghz-power
G1_POWER_A ?= build/signoff/dce
G1_POWER_G1 ?= build/signoff/dce_1ghz
g1ghz-power:
	$(PYTHON) grade/power_compare.py A=$(G1_POWER_A):signoff/dce.limits.toml \
	  dce_1ghz=$(G1_POWER_G1):signoff/dce_1ghz.limits.toml

# The mutant that survives in the grade's draw is revision A's xb_ask reset; its proof, run on the
# grade's own copy of the tree
.PHONY: g1ghz-mutant-proof
g1ghz-mutant-proof: $(G1_TREE)/design.json
	mkdir -p $(G1_BUILD)/formal
	cd $(G1_TREE) && sby -f -j 2 --prefix $(abspath $(G1_BUILD))/formal/xb_ask tb/formal/xb_ask_proof.sby
