# Flow of dce from RTL to a placed database

FLOW_BUILD ?= build/flow
FLOW_RTL ?= rtl/dce_pkg.sv $(filter-out rtl/dce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC = constraints/dce_func.sdc
FLOW_SCRIPTS = flow/scripts
FLOW_THREADS = 8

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
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_ORFS_WORK) \
  VERILOG_FILES="$(abspath $(FLOW_RTL))" DONT_USE_CELLS='$$(DCE_DONT_USE_CELLS)'

$(FLOW_BUILD)/stamps/synth: $(FLOW_RTL) $(FLOW_SDC) flow/config.mk
	$(flow_digest)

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
FLOW_COMMON = $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC)

$(FLOW_BUILD)/stamps/floorplan: $(FLOW_COMMON) $(FLOW_SCRIPTS)/floorplan.tcl \
    $(FLOW_SCRIPTS)/macro_place.tcl $(FLOW_SCRIPTS)/pin_place.tcl $(FLOW_SCRIPTS)/scan_swap.tcl \
    $(FLOW_SCRIPTS)/tapcell.tcl $(FLOW_SCRIPTS)/pdn.tcl
	$(flow_digest)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.odb $(FLOW_BUILD)/stamps/floorplan
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/2_floorplan.log $(FLOW_SCRIPTS)/floorplan.tcl

$(FLOW_BUILD)/stamps/global: $(FLOW_COMMON) $(FLOW_SCRIPTS)/global_place.tcl \
    $(FLOW_SCRIPTS)/pin_place.tcl $(FLOW_SCRIPTS)/port_gates.tcl $(FLOW_SCRIPTS)/spare_cells.tcl \
    $(FLOW_SCRIPTS)/scan_stitch.tcl
	$(flow_digest)

$(FLOW_BUILD)/3_1_global.odb: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/stamps/global
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/3_1_global.log $(FLOW_SCRIPTS)/global_place.tcl

$(FLOW_BUILD)/stamps/place: $(FLOW_COMMON) $(FLOW_SCRIPTS)/detail_place.tcl $(FLOW_SCRIPTS)/reports.tcl
	$(flow_digest)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_1_global.odb $(FLOW_BUILD)/stamps/place
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/3_place.log $(FLOW_SCRIPTS)/detail_place.tcl

.PHONY: synth floorplan place check-floorplan
synth: $(FLOW_BUILD)/1_synth.odb
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb

# The check reads the database as it stands and never rebuilds it, so CI judges what was placed.
check-floorplan:
	FLOW_BUILD=$(FLOW_BUILD) openroad -no_init -no_splash -threads 1 -exit -python \
	  $(FLOW_SCRIPTS)/check_floorplan.py $(FLOW_BUILD)/3_place.odb flow/config.mk
