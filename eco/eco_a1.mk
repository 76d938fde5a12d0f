# Revision A1 (STATUS bit 3, ERROR): patched copy of the frozen tree, and a metal-only change on
# revision A's routed database

A1_BUILD ?= build/eco_a1
A1_TREE ?= $(A1_BUILD)/tree
A1_START ?= build/flow/6_final.odb
A1_START_GDS ?= build/flow/6_final.gds
A1_VECTORS = $(A1_TREE)/tests/cases/vectors
A1_RTL = $(A1_TREE)/rtl/dce_pkg.sv $(filter-out $(A1_TREE)/rtl/dce_pkg.sv,$(sort $(wildcard $(A1_TREE)/rtl/*.sv)))
A1_OPENROAD = FLOW_BUILD=$(A1_BUILD) FLOW_SCRIPTS=$(FLOW_SCRIPTS) FLOW_SDC=$(FLOW_SDC) openroad -no_init \
  -no_splash -threads $(FLOW_THREADS) -exit
A1_LAYERS = $(FLOW_PLATFORM)/KLayout/asap7.lyp

.PHONY: a1-tree a1-vectors a1-model-check a1-select-proof a1-function eco-a1 a1-masks gds-xor-self-test

# patched copy
a1-tree: $(A1_TREE)/design.json

$(A1_TREE)/design.json: eco/reva1.patch eco/relocate.py $(ECO_FROZEN)
	$(call eco_tree,eco/reva1.patch,$(A1_TREE))

# The vectors are generated, so the patch carries the model and scenarios, not the vectors.
a1-vectors: $(A1_VECTORS)/reva1.stamp

$(A1_VECTORS)/reva1.stamp: $(A1_TREE)/design.json
	rm -f $(A1_VECTORS)/*.vec
	$(PYTHON) $(A1_TREE)/model/vectors.py --out $(A1_VECTORS)
	touch $@

a1-model-check: $(A1_TREE)/design.json
	$(PYTHON) $(A1_TREE)/model/check_model.py

a1-select-proof: $(A1_TREE)/design.json
	mkdir -p $(A1_BUILD)
	cd $(A1_TREE) && sby -f -d $(abspath $(A1_BUILD))/select_proof tb/formal/select_proof.sby

a1-function: $(A1_VECTORS)/reva1.stamp
	$(SIGNOFF) run signoff/dce_a1.toml -j $(SIGNOFF_JOBS) --only design,bench,coverage,mutants \
	  --out $(A1_BUILD)/signoff/function

# synthesis of the patched RTL, which equiv compares with the changed layout
$(A1_BUILD)/synth/1_synth.odb: FORCE
	+@test -f $(A1_TREE)/rtl/dce.sv || { echo "no patched RTL in $(A1_TREE): run make a1-tree first"; exit 1; }
	$(MAKE) --no-print-directory -f flow/flow.mk FLOW_BUILD=$(A1_BUILD)/synth FLOW_RTL="$(A1_RTL)" $@

# spare cells wired in, then the touched nets routed in a scratch session with every other wire held,
# and their wires written into the edited database
# The DEF comparison fails if any net that was not touched differs from revision A.
$(A1_BUILD)/stamps/eco: $(FLOW_COMMON) $(FLOW_SCRIPTS)/eco_a1.tcl $(FLOW_SCRIPTS)/eco_a1_route.tcl \
    $(FLOW_SCRIPTS)/eco_a1_splice.tcl $(FLOW_SCRIPTS)/def_nets_compare.py
	+$(flow_digest)

$(A1_BUILD)/5_2_repair.odb: $(A1_START) $(A1_START:.odb=.def) $(A1_BUILD)/stamps/eco
	mkdir -p $(A1_BUILD)/logs
	ECO_START=$(A1_START) $(A1_OPENROAD) -log $(A1_BUILD)/logs/5_a1_edit.log $(FLOW_SCRIPTS)/eco_a1.tcl
	FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(A1_BUILD) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit \
	  -log $(A1_BUILD)/logs/5_a1_route.log $(FLOW_SCRIPTS)/eco_a1_route.tcl
	$(A1_OPENROAD) -log $(A1_BUILD)/logs/5_a1_splice.log $(FLOW_SCRIPTS)/eco_a1_splice.tcl
	$(PYTHON) $(FLOW_SCRIPTS)/def_nets_compare.py $(A1_START:.odb=.def) $(A1_BUILD)/5_2_repair.def \
	  $(A1_BUILD)/reports/eco_a1_nets.txt > $(A1_BUILD)/reports/nets_compare.txt \
	  || { cat $(A1_BUILD)/reports/nets_compare.txt; rm $@; exit 1; }
	cat $(A1_BUILD)/reports/nets_compare.txt

# The flow's fill stage finds no gap to fill, and writes the database and netlist as 6_final.
$(A1_BUILD)/stamps/final: $(FLOW_COMMON) $(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/final_netlist.tcl \
    $(FLOW_SCRIPTS)/reports.tcl
	+$(flow_digest)

$(A1_BUILD)/6_a1.odb: $(A1_BUILD)/5_2_repair.odb $(A1_BUILD)/stamps/final
	$(A1_OPENROAD) -log $(A1_BUILD)/logs/6_final.log $(FLOW_SCRIPTS)/final.tcl
	FLOW_BUILD=$(A1_BUILD) FLOW_SCRIPTS=$(FLOW_SCRIPTS) openroad -no_init -no_splash -threads 1 -exit \
	  -log $(A1_BUILD)/logs/6_final_netlist.log $(FLOW_SCRIPTS)/final_netlist.tcl
	for kind in def v spef; do mv $(A1_BUILD)/6_final.$$kind $(A1_BUILD)/6_a1.$$kind; done
	mv $(A1_BUILD)/6_final.odb $@

$(A1_BUILD)/6_a1.def $(A1_BUILD)/6_a1.v $(A1_BUILD)/6_a1.spef: $(A1_BUILD)/6_a1.odb
	@test -f $@

$(A1_BUILD)/6_a1.gds: $(A1_BUILD)/6_a1.def
	$(call flow_stream,$<,$(A1_BUILD),$(A1_BUILD)/logs/6_a1_gds.log)

# slew, load and slack of every touched net
$(A1_BUILD)/reports/touched_nets.rpt: $(A1_BUILD)/6_a1.odb $(A1_BUILD)/6_a1.spef $(FLOW_SCRIPTS)/eco_a1_report.tcl
	SIGNOFF_MODE=func $(A1_OPENROAD) -log $(A1_BUILD)/logs/touched_nets.log $(FLOW_SCRIPTS)/eco_a1_report.tcl \
	  > $@.new || { tail -20 $@.new; exit 1; }
	mv $@.new $@

# the same nets in revision A, and both side by side
$(A1_BUILD)/reports/touched_nets_reva.rpt: $(A1_START) $(A1_START:.odb=.spef) $(A1_BUILD)/reports/touched_nets.rpt
	REPORT_STEM=$(A1_START:.odb=) SIGNOFF_MODE=func $(A1_OPENROAD) -log $(A1_BUILD)/logs/touched_nets_reva.log \
	  $(FLOW_SCRIPTS)/eco_a1_report.tcl > $@.new || { tail -20 $@.new; exit 1; }
	mv $@.new $@

$(A1_BUILD)/reports/touched_compare.txt: $(A1_BUILD)/reports/touched_nets_reva.rpt $(A1_BUILD)/reports/touched_nets.rpt \
    $(FLOW_SCRIPTS)/touched_compare.py
	$(PYTHON) $(FLOW_SCRIPTS)/touched_compare.py $(wordlist 1,2,$^) > $@.new
	mv $@.new $@

# Masks of A1: every layer on which its GDS differs from revision A's
$(A1_BUILD)/reports/masks.txt: $(A1_BUILD)/6_a1.gds $(A1_START_GDS) $(FLOW_SCRIPTS)/gds_xor.py
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE must name a Python with the klayout module"; exit 1; }
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/gds_xor.py $(A1_START_GDS) $(A1_BUILD)/6_a1.gds --layers $(A1_LAYERS) \
	  --report $@.new
	mv $@.new $@

a1-masks: $(A1_BUILD)/reports/masks.txt

# The resynthesized netlist is sign-off's files.synth, which equiv compares with the layout.
eco-a1: $(A1_BUILD)/synth/1_synth.odb $(A1_BUILD)/6_a1.odb $(A1_BUILD)/6_a1.v $(A1_BUILD)/6_a1.gds \
    $(A1_BUILD)/reports/touched_compare.txt $(A1_BUILD)/reports/masks.txt

# The XOR must see one standard cell moved by one site.
gds-xor-self-test: $(A1_START_GDS)
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE must name a Python with the klayout module"; exit 1; }
	mkdir -p build/gds_xor
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/gds_xor.py $(A1_START_GDS) --layers $(A1_LAYERS) \
	  --self-test build/gds_xor/moved.gds --report build/gds_xor/self_test.txt
