# Compact derivative dce_compact: revision A's synthesized netlist and constraints in a die of at
# most 27,000 um2, laid out by the flow in a folder of its own. Its pins keep revision A's edges,
# layers and order from the committed pin table.

C_BUILD ?= build/compact
# The flow's routing and repair scripts set eight threads, so the derivative runs at eight throughout.
C_THREADS = 8
# die of compact/scripts/floorplan.tcl, and the east pins' span above the slot memories
C_DIE = 235.44 114.48
C_EAST_PINS = 89.0 111.0

.PHONY: compact-netlist compact-scripts compact-global-route compact compact-pin-table

# Revision A's netlist, copied whole when any of its files changes, so that the flow never
# synthesizes in this folder: the copy's synthesis stamp is older than its database.
compact-netlist: $(FLOW_BUILD)/1_synth.odb
	@mkdir -p $(C_BUILD)/stamps
	@if ! cmp -s $(FLOW_BUILD)/stamps/synth $(C_BUILD)/stamps/synth || ! cmp -s $(FLOW_BUILD)/1_synth.v $(C_BUILD)/1_synth.v \
	    || ! cmp -s $(FLOW_BUILD)/1_synth.odb $(C_BUILD)/1_synth.odb; then \
	  cp $(FLOW_BUILD)/stamps/synth $(C_BUILD)/stamps/synth; \
	  cp $(FLOW_BUILD)/1_synth.v $(C_BUILD)/1_synth.v; \
	  cp $(FLOW_BUILD)/1_synth.odb $(C_BUILD)/1_synth.odb; \
	  echo "compact: revision A's netlist copied"; \
	fi

# the flow's scripts with the derivative's files laid over them; pin placement is the grade's
# script, which reads the derivative's own table
compact-scripts:
	$(call grade_scripts,$(C_BUILD),$(wildcard compact/scripts/*) grade/scripts/pin_place.tcl)

C_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk FLOW_BUILD=$(C_BUILD) FLOW_SCRIPTS=$(C_BUILD)/scripts \
  FLOW_THREADS=$(C_THREADS) FLOW_EXTRA="$(C_BUILD)/scripts/pins.tcl" \
  FLOW_REPAIR_EXTRA=$(C_BUILD)/scripts/route_repaired.tcl

compact-global-route: compact-netlist compact-scripts
	$(C_FLOW) $(C_BUILD)/5_1_grt.odb

compact: compact-netlist compact-scripts
	$(C_FLOW) $(C_BUILD)/6_final.odb $(C_BUILD)/6_final.gds $(C_BUILD)/6_final.v

# Path classes of a stage of the derivative, with revision A's constraints:
#   make compact-classes [C_CLASSES_DB=...] [CLASSES_ESTIMATE=placement] [CLASSES_SLACK_PS=...]
C_CLASSES_DB ?= $(C_BUILD)/5_1_grt.odb
.PHONY: compact-classes
compact-classes:
	$(MAKE) --no-print-directory g1ghz-classes CLASSES_SDC=constraints/dce_func.sdc CLASSES_DB=$(C_CLASSES_DB)

# Placement density and routing demand by tile and channel, and the static drop from estimated
# power beside revision A's placed database:
#   make compact-maps [C_MAPS_DB=...]   make compact-ir-estimate
C_MAPS_DB ?= $(C_BUILD)/5_1_grt.odb
.PHONY: compact-maps compact-ir-estimate
compact-maps:
	openroad -no_init -no_splash -exit -python compact/maps.py $(C_MAPS_DB)

compact-ir-estimate:
	for build in $(FLOW_BUILD) $(C_BUILD); do \
	  echo "$$build/3_place.odb"; \
	  IR_DB=$$build/3_place.odb FLOW_BUILD=$$build FLOW_SDC=constraints/dce_func.sdc FLOW_SCRIPTS=flow/scripts \
	    openroad -no_init -no_splash -threads 2 -exit compact/ir_estimate.tcl | grep "Percentage drop" || exit 1; \
	done

# The pin table is generated from revision A's routed database and committed.
compact-pin-table: $(FLOW_BUILD)/6_final.odb
	openroad -no_init -no_splash -exit -python compact/pin_table.py $< compact/scripts/pins.tcl $(C_DIE) $(C_EAST_PINS)

# Sign-off groups of the derivative that need only the sources
.PHONY: compact-ci own-checks-compact compact-power
compact-ci:
	$(SIGNOFF) run signoff/dce_compact.toml -j $(SIGNOFF_JOBS) --only lock,design --out $(C_BUILD)/signoff/ci

# Our own checks on the derivative: scan shift through every chain, four-state run, SLVT share and
# utilization, which the derivative's outline sets at about 65% (60 to 70% passes)
own-checks-compact:
	$(MAKE) --no-print-directory own-checks CHECK_NETLIST=$(C_BUILD)/6_final.v CHECK_ODB=$(C_BUILD)/6_final.odb \
	  CHECK_BUILD=build/checks_compact CHECK_UTILIZATION="60 70"

# Power, leakage, drop and areas of the derivative beside revision A's, from each sign-off run on the
# same workload (C_POWER_A names another run's folder for revision A)
C_POWER_A ?= build/signoff/dce
compact-power:
	$(PYTHON) grade/power_compare.py A=$(C_POWER_A):signoff/dce.limits.toml \
	  dce_compact=build/signoff/dce_compact:signoff/dce_compact.limits.toml
