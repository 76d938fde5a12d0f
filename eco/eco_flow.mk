# Revision B on revision A's routed database: synthesis of the patched RTL, logic patch, post-route
# repair, fill and the hand-off files

ECO_BUILD ?= build/eco
ECO_START ?= build/flow/6_final.odb
ECO_REFERENCE ?= build/flow/1_synth.odb
ECO_TREE ?= $(ECO_BUILD)/tree
ECO_PATCH ?= eco/revb_patch.v
ECO_RTL = $(ECO_TREE)/rtl/dce_pkg.sv $(filter-out $(ECO_TREE)/rtl/dce_pkg.sv,$(sort $(wildcard $(ECO_TREE)/rtl/*.sv)))
ECO_OPENROAD = FLOW_BUILD=$(ECO_BUILD) FLOW_SCRIPTS=$(FLOW_SCRIPTS) openroad -no_init -no_splash \
  -threads $(FLOW_THREADS) -exit

# content stamps
# The digests and the netlist check below carry a + and run under make -n as well, because a dry
# run would otherwise list every stage after a fresh checkout. A dry run that finds changed inputs
# therefore rewrites that stamp, as a real run would.

# synthesis of the patched RTL
# The flow's own rule runs in a make of its own, and its content stamps decide whether synthesis
# reruns, so the ECO stage follows the netlist only when it changes.
$(ECO_BUILD)/synth/1_synth.odb: FORCE
	+@test -f $(ECO_TREE)/rtl/dce.sv || { echo "no patched RTL in $(ECO_TREE): run make -f eco/eco.mk eco-tree first"; exit 1; }
	$(MAKE) --no-print-directory -f flow/flow.mk FLOW_BUILD=$(ECO_BUILD)/synth FLOW_RTL="$(ECO_RTL)" $@

# logic patch, incremental placement and routing
$(ECO_BUILD)/stamps/eco: $(FLOW_COMMON) $(FLOW_SCRIPTS)/eco_revb.tcl $(FLOW_SCRIPTS)/eco_logic.tcl $(ECO_PATCH)
	+$(flow_digest)

$(ECO_BUILD)/5_eco.odb: $(ECO_START) $(ECO_REFERENCE) $(ECO_BUILD)/synth/1_synth.odb $(ECO_BUILD)/stamps/eco
	mkdir -p $(ECO_BUILD)/logs
	ECO_START=$(ECO_START) ECO_REFERENCE=$(ECO_REFERENCE) ECO_NETLIST=$(ECO_BUILD)/synth/1_synth.odb \
	  ECO_PATCH=$(ECO_PATCH) FLOW_SDC=$(FLOW_SDC) $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/5_eco.log \
	  $(FLOW_SCRIPTS)/eco_revb.tcl

# post-route repair, one mode a session, each on an extraction of its own, as in the flow
$(ECO_BUILD)/stamps/extract: $(FLOW_COMMON) $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/reports.tcl
	+$(flow_digest)

$(ECO_BUILD)/%.spef: $(ECO_BUILD)/%.odb $(ECO_BUILD)/stamps/extract
	EXTRACT_FROM=$< EXTRACT_SPEF=$@ EXTRACT_STAGE=$* FLOW_SDC=$(FLOW_SDC) $(ECO_OPENROAD) \
	  -log $(ECO_BUILD)/logs/$*_extract.log $(FLOW_SCRIPTS)/extract.tcl

$(ECO_BUILD)/stamps/repair_func: $(FLOW_COMMON) $(FLOW_SCRIPTS)/repair_postroute.tcl
	+$(flow_digest)

$(ECO_BUILD)/5_2_func.odb: $(ECO_BUILD)/5_eco.odb $(ECO_BUILD)/5_eco.spef $(ECO_BUILD)/stamps/repair_func
	REPAIR_MODE=func REPAIR_FROM=$< REPAIR_SPEF=$(ECO_BUILD)/5_eco.spef REPAIR_TO=$@ FLOW_SDC=$(FLOW_SDC) \
	  $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/5_2_func.log $(FLOW_SCRIPTS)/repair_postroute.tcl

$(ECO_BUILD)/stamps/repair_shift: $(FLOW_SCRIPTS)/load.tcl constraints/dce_shift.sdc \
    $(FLOW_SCRIPTS)/repair_postroute.tcl
	+$(flow_digest)

$(ECO_BUILD)/5_2_shift.odb: $(ECO_BUILD)/5_2_func.odb $(ECO_BUILD)/5_2_func.spef $(ECO_BUILD)/stamps/repair_shift
	REPAIR_MODE=shift REPAIR_FROM=$< REPAIR_SPEF=$(ECO_BUILD)/5_2_func.spef REPAIR_TO=$@ \
	  FLOW_SDC=constraints/dce_shift.sdc $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/5_2_shift.log \
	  $(FLOW_SCRIPTS)/repair_postroute.tcl

# Clock-tree cells that the repair's legalization moved go back to revision A's places.
$(ECO_BUILD)/stamps/clock_restore: $(FLOW_COMMON) $(FLOW_SCRIPTS)/eco_clock_restore.tcl
	+$(flow_digest)

$(ECO_BUILD)/5_2_repair.odb: $(ECO_BUILD)/5_2_shift.odb $(ECO_START) $(ECO_BUILD)/stamps/clock_restore
	ECO_START=$(ECO_START) RESTORE_FROM=$< RESTORE_TO=$@ FLOW_SDC=$(FLOW_SDC) $(ECO_OPENROAD) \
	  -log $(ECO_BUILD)/logs/5_2_restore.log $(FLOW_SCRIPTS)/eco_clock_restore.tcl

# fill and netlist by the flow's own scripts, which name their files 6_final
$(ECO_BUILD)/stamps/final: $(FLOW_COMMON) $(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/reports.tcl \
    $(FLOW_SCRIPTS)/final_netlist.tcl $(FLOW_SCRIPTS)/eco_changes.tcl
	+$(flow_digest)

$(ECO_BUILD)/6_eco.odb: $(ECO_BUILD)/5_2_repair.odb $(ECO_BUILD)/stamps/final
	FLOW_SDC=$(FLOW_SDC) $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/6_final.log $(FLOW_SCRIPTS)/final.tcl
	FLOW_BUILD=$(ECO_BUILD) FLOW_SCRIPTS=$(FLOW_SCRIPTS) openroad -no_init -no_splash -threads 1 -exit \
	  -log $(ECO_BUILD)/logs/6_final_netlist.log $(FLOW_SCRIPTS)/final_netlist.tcl
	for kind in def v spef; do mv $(ECO_BUILD)/6_final.$$kind $(ECO_BUILD)/6_eco.$$kind; done
	mv $(ECO_BUILD)/6_final.odb $@
	ECO_START=$(ECO_START) ECO_RESULT=$@ FLOW_SDC=$(FLOW_SDC) $(ECO_OPENROAD) \
	  -log $(ECO_BUILD)/logs/6_eco_changes.log $(FLOW_SCRIPTS)/eco_changes.tcl

$(ECO_BUILD)/6_eco.def $(ECO_BUILD)/6_eco.v: $(ECO_BUILD)/6_eco.odb
	@test -f $@

# The technology file is written beside the DEF, as in the flow.
$(ECO_BUILD)/6_eco.gds: $(ECO_BUILD)/6_eco.def
	$(call flow_stream,$<,$(ECO_BUILD),$(ECO_BUILD)/logs/6_eco_gds.log)

.PHONY: eco-revb FORCE
eco-revb: $(ECO_BUILD)/6_eco.odb $(ECO_BUILD)/6_eco.v $(ECO_BUILD)/6_eco.gds
FORCE:
