# Flow of dce from RTL to a placed database

FLOW_BUILD ?= build/flow
FLOW_RTL ?= rtl/dce_pkg.sv $(filter-out rtl/dce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC ?= constraints/dce_func.sdc
# synthesis settings; the 1 GHz grade names its own, which include these
FLOW_CONFIG ?= flow/config.mk
FLOW_SCRIPTS ?= flow/scripts
FLOW_THREADS ?= 8

# content stamps
# A stage depends on a digest of its own inputs, which is rewritten only when their content
# changes. A fresh checkout gives every file a new date while build/ may be kept, so dates alone
# would redo every stage.
define flow_digest
	@mkdir -p $(@D)
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# synthesis
# The dont-use list goes on the command line as written, and the run expands it from config.mk.
FLOW_ORFS_WORK = $(abspath $(FLOW_BUILD))/orfs
FLOW_ORFS_RESULTS = $(FLOW_ORFS_WORK)/results/asap7/dce/base
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_ORFS_WORK) \
  VERILOG_FILES="$(abspath $(FLOW_RTL))" DONT_USE_CELLS='$$(DCE_DONT_USE_CELLS)'

$(FLOW_BUILD)/stamps/synth: $(FLOW_RTL) $(FLOW_SDC) $(sort flow/config.mk $(FLOW_CONFIG))
	+$(flow_digest)

$(FLOW_BUILD)/1_synth.odb: $(FLOW_BUILD)/stamps/synth
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) synth
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(FLOW_ORFS_WORK)/reports/asap7/dce/base/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt
	cp $(FLOW_ORFS_RESULTS)/1_synth.odb $@

# floorplan and placement
FLOW_OPENROAD = FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
# FLOW_EXTRA: files that the grade's stage scripts source besides these
FLOW_COMMON = $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC) $(FLOW_EXTRA)

$(FLOW_BUILD)/stamps/floorplan: $(FLOW_COMMON) $(FLOW_SCRIPTS)/floorplan.tcl \
    $(FLOW_SCRIPTS)/macro_place.tcl $(FLOW_SCRIPTS)/pin_place.tcl $(FLOW_SCRIPTS)/scan_swap.tcl \
    $(FLOW_SCRIPTS)/tapcell.tcl $(FLOW_SCRIPTS)/pdn.tcl
	+$(flow_digest)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.odb $(FLOW_BUILD)/stamps/floorplan
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/2_floorplan.log $(FLOW_SCRIPTS)/floorplan.tcl

$(FLOW_BUILD)/stamps/global: $(FLOW_COMMON) $(FLOW_SCRIPTS)/global_place.tcl \
    $(FLOW_SCRIPTS)/pin_place.tcl $(FLOW_SCRIPTS)/port_flops.tcl $(FLOW_SCRIPTS)/spare_cells.tcl \
    $(FLOW_SCRIPTS)/scan_stitch.tcl
	+$(flow_digest)

$(FLOW_BUILD)/3_1_global.odb: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/stamps/global
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/3_1_global.log $(FLOW_SCRIPTS)/global_place.tcl

$(FLOW_BUILD)/stamps/place: $(FLOW_COMMON) $(FLOW_SCRIPTS)/detail_place.tcl $(FLOW_SCRIPTS)/reports.tcl
	+$(flow_digest)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_1_global.odb $(FLOW_BUILD)/stamps/place
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/3_place.log $(FLOW_SCRIPTS)/detail_place.tcl

# No input port may reach an output port through logic.
check-port-paths: $(FLOW_BUILD)/1_synth.odb
	FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) FLOW_SCRIPTS=$(FLOW_SCRIPTS) openroad -no_init -no_splash \
	  -threads 1 -exit -log $(FLOW_BUILD)/logs/port_paths.log $(FLOW_SCRIPTS)/port_paths.tcl

.PHONY: synth floorplan place check-floorplan check-port-paths
synth: $(FLOW_BUILD)/1_synth.odb
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb

# The check reads the database as it stands and never rebuilds it, so CI judges what was placed.
check-floorplan:
	FLOW_BUILD=$(FLOW_BUILD) openroad -no_init -no_splash -threads 1 -exit -python \
	  $(FLOW_SCRIPTS)/check_floorplan.py $(FLOW_BUILD)/3_place.odb flow/config.mk

# clock trees and timing repair
$(FLOW_BUILD)/stamps/cts: $(FLOW_COMMON) $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/clock_hookup.tcl \
    $(FLOW_SCRIPTS)/reports.tcl
	+$(flow_digest)

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/stamps/cts
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/4_cts.log $(FLOW_SCRIPTS)/cts.tcl

# routing
$(FLOW_BUILD)/stamps/global_route: $(FLOW_COMMON) $(FLOW_SCRIPTS)/global_route.tcl $(FLOW_SCRIPTS)/reports.tcl
	+$(flow_digest)

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/4_cts.odb $(FLOW_BUILD)/stamps/global_route
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/5_1_grt.log $(FLOW_SCRIPTS)/global_route.tcl

$(FLOW_BUILD)/stamps/route: $(FLOW_COMMON) $(FLOW_SCRIPTS)/detail_route.tcl
	+$(flow_digest)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_1_grt.odb $(FLOW_BUILD)/stamps/route
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/5_route.log $(FLOW_SCRIPTS)/detail_route.tcl

# post-route repair, one mode a session: the functional constraints (scan_en free, so the shift
# paths are repaired with them), then the shift constraints. Each reads the wires' parasitics from
# an extraction of its own.
# FLOW_REPAIR_EXTRA: what the grade's repair script sources besides these
$(FLOW_BUILD)/stamps/repair: $(FLOW_COMMON) constraints/dce_shift.sdc $(FLOW_SCRIPTS)/repair_postroute.tcl \
    $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/reports.tcl $(FLOW_REPAIR_EXTRA)
	+$(flow_digest)

$(FLOW_BUILD)/%.spef: $(FLOW_BUILD)/%.odb $(FLOW_BUILD)/stamps/repair
	EXTRACT_FROM=$< EXTRACT_SPEF=$@ EXTRACT_STAGE=$* $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/$*_extract.log \
	  $(FLOW_SCRIPTS)/extract.tcl

$(FLOW_BUILD)/5_2_func.odb: $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_route.spef $(FLOW_BUILD)/stamps/repair
	REPAIR_MODE=func REPAIR_FROM=$< REPAIR_SPEF=$(FLOW_BUILD)/5_route.spef REPAIR_TO=$@ \
	  $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/5_2_func.log $(FLOW_SCRIPTS)/repair_postroute.tcl

$(FLOW_BUILD)/5_2_repair.odb: $(FLOW_BUILD)/5_2_func.odb $(FLOW_BUILD)/5_2_func.spef $(FLOW_BUILD)/stamps/repair
	REPAIR_MODE=shift REPAIR_FROM=$< REPAIR_SPEF=$(FLOW_BUILD)/5_2_func.spef REPAIR_TO=$@ \
	  FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=constraints/dce_shift.sdc FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit -log $(FLOW_BUILD)/logs/5_2_shift.log \
	  $(FLOW_SCRIPTS)/repair_postroute.tcl

# fill, final database and GDS
$(FLOW_BUILD)/stamps/final: $(FLOW_COMMON) $(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/reports.tcl
	+$(flow_digest)

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_2_repair.odb $(FLOW_BUILD)/stamps/final
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/6_final.log $(FLOW_SCRIPTS)/final.tcl

# The technology file for KLayout names the LEFs relative to the DEF's folder, so it is written
# there. The fake SRAMs have no layout and stay empty cells.
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x128,$(FLOW_PLATFORM)/lef/$(macro).lef)
FLOW_GDS = $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Stream of DEF $(1) in build folder $(2), with log $(3). The ECO stages stream theirs the same way.
define flow_stream
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(2)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dce -rd in_def=$(1) \
	  -rd in_files="$(FLOW_GDS)" -rd seal_file= -rd out_file=$(@:.gds=_partial.gds) -rd tech_file=$(2)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(3) 2>&1 \
	  || { tail -20 $(3); exit 1; }
	mv $(@:.gds=_partial.gds) $@
endef

$(FLOW_BUILD)/6_final.def: $(FLOW_BUILD)/6_final.odb
	@test -f $@

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	$(call flow_stream,$(FLOW_BUILD)/6_final.def,$(FLOW_BUILD),$(FLOW_BUILD)/logs/6_gds.log)

# netlist of the final database for simulation, without taps and fill
$(FLOW_BUILD)/6_final.v: $(FLOW_BUILD)/6_final.odb
	FLOW_BUILD=$(FLOW_BUILD) FLOW_SCRIPTS=$(FLOW_SCRIPTS) openroad -no_init -no_splash -threads 1 -exit \
	  -log $(FLOW_BUILD)/logs/6_final_netlist.log $(FLOW_SCRIPTS)/final_netlist.tcl

.PHONY: cts global-route route repair final netlist
cts: $(FLOW_BUILD)/4_cts.odb
global-route: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_route.odb
repair: $(FLOW_BUILD)/5_2_repair.odb
final: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds
netlist: $(FLOW_BUILD)/6_final.v
