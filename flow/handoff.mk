# Hand-off views of each revision's final database

# A revision is given by the folder and stem of its database, which must hold STEM.odb and STEM.gds.
HANDOFF_OUT ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF_OUT)/work
HANDOFF_A ?= $(FLOW_BUILD)/6_final
HANDOFF_B ?= build/eco/6_eco
HANDOFF_A1 ?= build/eco_a1/6_a1
HANDOFF_G1 ?= build/g1ghz/6_final
HANDOFF_C ?= build/compact/6_final
# functional constraints of each; the 1 GHz grade has its own
HANDOFF_SDC_A = constraints/dce_func.sdc
HANDOFF_SDC_B = constraints/dce_func.sdc
HANDOFF_SDC_A1 = constraints/dce_func.sdc
HANDOFF_SDC_G1 = constraints/dce_1ghz_func.sdc
HANDOFF_SDC_C = constraints/dce_func.sdc
# The sessions are mostly single-threaded timing work, so make -j runs them side by side.
HANDOFF_THREADS ?= 1
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_VIEWS = dce.gds dce_pg.v dce.v dce.lef dce_pins.csv dce_pins.rst \
  $(foreach corner,$(HANDOFF_CORNERS),dce_$(corner).lib dce_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),dce_$(mode).sdc)
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# One OpenROAD session on revision $(1): log name $(2), environment $(3), script $(4).
# Its run time goes beside the log.
define handoff_run
@mkdir -p $(HANDOFF_OUT)/$(1) $(HANDOFF_WORK)/$(1)
@echo "handoff $(1): $(2)"
@start=$$SECONDS; \
FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=$(FLOW_SCRIPTS) HANDOFF_ODB=$(HANDOFF_$(1)).odb HANDOFF_DIR=$(HANDOFF_OUT)/$(1) \
  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_LIBERTY=$(HANDOFF_WORK)/liberty $(3) \
  $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/$(1)/$(2).log $(FLOW_SCRIPTS)/$(4) > /dev/null \
  || { tail -20 $(HANDOFF_WORK)/$(1)/$(2).log; exit 1; }; \
echo "$(2) $$((SECONDS - start)) s" > $(HANDOFF_WORK)/$(1)/$(2).time
endef

# A standalone SDC sources no file, names no folder of this machine and uses no Tcl variable.
# Braced names are taken out before the last test, since Yosys puts a dollar sign in instance names.
handoff_sdc_check = for sdc in $(1); do \
  if grep -nE '(^|[[:space:];[])source[[:space:]]|/opt|/var|/work' $$sdc \
    || sed -E 's/\{[^}]*\}//g' $$sdc | grep -n '\$$'; then \
    echo "handoff: $$sdc does not stand alone"; exit 1; fi; \
done

define handoff_check
@missing=0; \
for view in $(HANDOFF_VIEWS); do \
  test -s $(HANDOFF_OUT)/$(1)/$$view || { echo "handoff $(1): $$view is missing or empty"; missing=$$((missing + 1)); }; \
done; \
test $$missing -eq 0 || { echo "handoff $(1): $$missing of $(words $(HANDOFF_VIEWS)) views missing"; exit 1; }
@$(call handoff_sdc_check,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(1)/dce_$(mode).sdc))
@echo "handoff $(1): $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_OUT)/$(1)"
@cat $(HANDOFF_WORK)/$(1)/*.time
endef

# input database
# The views are written from the database as it stands and never rebuild it. Its digest is renewed
# only when its content changes, so the views follow the database and not its date.
.PHONY: handoff-input-force
$(HANDOFF_WORK)/%/input.sha256: handoff-input-force
	@test -s $(HANDOFF_$*).odb -a -s $(HANDOFF_$*).gds || { \
	  echo "handoff $*: no database at $(HANDOFF_$*).odb and .gds (set HANDOFF_$* to the folder and stem)"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_$*).odb $(HANDOFF_$*).gds > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff $*: database digest written"; fi

# layout, netlists and abstract
$(HANDOFF_OUT)/%/dce.gds: $(HANDOFF_WORK)/%/input.sha256
	@mkdir -p $(@D)
	@start=$$SECONDS; cp $(HANDOFF_$*).gds $@; echo "gds $$((SECONDS - start)) s" > $(HANDOFF_WORK)/$*/gds.time

$(HANDOFF_OUT)/%/dce_pg.v $(HANDOFF_OUT)/%/dce.v: $(HANDOFF_WORK)/%/input.sha256 $(FLOW_SCRIPTS)/handoff_netlist.tcl
	$(call handoff_run,$*,netlist,,handoff_netlist.tcl)

$(HANDOFF_OUT)/%/dce.lef: $(HANDOFF_WORK)/%/input.sha256 $(FLOW_SCRIPTS)/handoff_lef.tcl
	$(call handoff_run,$*,lef,,handoff_lef.tcl)

$(HANDOFF_OUT)/%/dce_pins.csv $(HANDOFF_OUT)/%/dce_pins.rst: $(HANDOFF_WORK)/%/input.sha256 \
    $(FLOW_SCRIPTS)/handoff_pins.tcl
	$(call handoff_run,$*,pins,,handoff_pins.tcl)

# parasitics
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/%/dce_$(corner).spef): $(HANDOFF_WORK)/%/input.sha256 \
    $(FLOW_SCRIPTS)/handoff_spef.tcl
	$(call handoff_run,$*,spef,,handoff_spef.tcl)

# sequential views
# The clock gates' CLK to GCLK arc carries a when condition that OpenSTA takes as false under
# scan_en's case analysis, which stops every gated clock in shift. Sign-off reads the gates without
# it, so the sessions below read a copy without it too. A view without the condition fails here.
HANDOFF_PLATFORM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_SEQ_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(foreach vt,L R SL,\
  $(HANDOFF_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))

$(HANDOFF_WORK)/liberty/%.lib: $(HANDOFF_PLATFORM_LIBS)/%.lib
	@mkdir -p $(@D)
	@grep -q 'when : "(ENA) + (!ENA \* SE)";' $< || { echo "handoff: $< has no clock gate condition"; exit 1; }
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# constraints
# Each mode is read as sign-off reads it and written back resolved. The Liberty views take the
# flow's reading of the functional mode instead, which leaves scan_en free so that the scan ports
# keep their arcs, and they leave out the clock ports' driving cell.
HANDOFF_SDC_SCRIPTS = $(FLOW_SCRIPTS)/handoff_sdc.tcl $(FLOW_SCRIPTS)/handoff_libs.tcl $(HANDOFF_SEQ_LIBS)

# The functional constraints follow the revision, so their prerequisite is expanded a second time.
.SECONDEXPANSION:
$(HANDOFF_OUT)/%/dce_func.sdc: $(HANDOFF_OUT)/%/dce_SS.spef $$(HANDOFF_SDC_$$*) $(HANDOFF_SDC_SCRIPTS)
	$(call handoff_run,$*,sdc_func,SIGNOFF_MODE=func HANDOFF_SDC=$(HANDOFF_SDC_$*) HANDOFF_SPEF=$< \
	  HANDOFF_SDC_OUT=$@ HANDOFF_TITLE="revision $* in functional mode with scan_en at 0",handoff_sdc.tcl)
	@$(call handoff_sdc_check,$@)

$(HANDOFF_OUT)/%/dce_shift.sdc: $(HANDOFF_OUT)/%/dce_SS.spef constraints/dce_shift.sdc $(HANDOFF_SDC_SCRIPTS)
	$(call handoff_run,$*,sdc_shift,SIGNOFF_MODE=shift HANDOFF_SDC=constraints/dce_shift.sdc HANDOFF_SPEF=$< \
	  HANDOFF_SDC_OUT=$@ HANDOFF_TITLE="revision $* in scan shift",handoff_sdc.tcl)
	@$(call handoff_sdc_check,$@)

$(HANDOFF_WORK)/%/dce_model.sdc: $(HANDOFF_OUT)/%/dce_SS.spef $$(HANDOFF_SDC_$$*) $(HANDOFF_SDC_SCRIPTS)
	$(call handoff_run,$*,sdc_model,HANDOFF_SDC=$(HANDOFF_SDC_$*) HANDOFF_SPEF=$< HANDOFF_SDC_OUT=$@ \
	  HANDOFF_NO_CLOCK_DRIVER=1 HANDOFF_TITLE="revision $* in functional mode with scan_en free and no clock driver",handoff_sdc.tcl)
	@$(call handoff_sdc_check,$@)

# timing models, one corner a session
define handoff_liberty
$(HANDOFF_OUT)/%/dce_$(1).lib: $(HANDOFF_OUT)/%/dce_$(1).spef $(HANDOFF_WORK)/%/dce_model.sdc \
    $(FLOW_SCRIPTS)/handoff_liberty.tcl $(FLOW_SCRIPTS)/handoff_libs.tcl $(HANDOFF_SEQ_LIBS)
	$$(call handoff_run,$$*,lib_$(1),HANDOFF_CORNERS=$(1) HANDOFF_SDC=$(HANDOFF_WORK)/$$*/dce_model.sdc,handoff_liberty.tcl)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(corner))))

# Revision A needs only its own database. Revisions B and A1 come from their ECO scripts and the
# 1 GHz grade and the compact derivative from their own flows; without those databases handoff-b,
# handoff-a1, handoff-1ghz, handoff-compact and handoff fail.
.PHONY: handoff handoff-a handoff-b handoff-a1 handoff-1ghz handoff-compact
handoff_targets = $(HANDOFF_WORK)/$(1)/input.sha256 $(HANDOFF_WORK)/$(1)/dce_model.sdc $(HANDOFF_SEQ_LIBS) \
  $(addprefix $(HANDOFF_OUT)/$(1)/,$(HANDOFF_VIEWS))

handoff: handoff-a handoff-b handoff-a1 handoff-1ghz handoff-compact

handoff-a: $(call handoff_targets,A)
	$(call handoff_check,A)

handoff-b: $(call handoff_targets,B)
	$(call handoff_check,B)

handoff-a1: $(call handoff_targets,A1)
	$(call handoff_check,A1)

handoff-1ghz: $(call handoff_targets,G1)
	$(call handoff_check,G1)

handoff-compact: $(call handoff_targets,C)
	$(call handoff_check,C)

# Revision A1 against revision A, view by view
.PHONY: handoff-compare handoff-compare-1ghz handoff-compare-compact
handoff-compare: handoff-a handoff-a1
	$(PYTHON) $(FLOW_SCRIPTS)/views_compare.py $(HANDOFF_OUT)/A $(HANDOFF_OUT)/A1 > $(HANDOFF_WORK)/compare_A_A1.txt
	cat $(HANDOFF_WORK)/compare_A_A1.txt

# The 1 GHz grade's abstract against revision A's: size, pins and layers must be equal
handoff-compare-1ghz: handoff-a handoff-1ghz
	$(PYTHON) grade/lef_compare.py $(HANDOFF_OUT)/A/dce.lef $(HANDOFF_OUT)/G1/dce.lef \
	  > $(HANDOFF_WORK)/compare_A_G1_lef.txt || { cat $(HANDOFF_WORK)/compare_A_G1_lef.txt; exit 1; }
	$(PYTHON) $(FLOW_SCRIPTS)/views_compare.py $(HANDOFF_OUT)/A $(HANDOFF_OUT)/G1 > $(HANDOFF_WORK)/compare_A_G1.txt
	cat $(HANDOFF_WORK)/compare_A_G1_lef.txt $(HANDOFF_WORK)/compare_A_G1.txt

# The compact derivative's views against revision A's: its abstract is smaller and its pins
# respaced, so the views differ, while every pin keeps its direction, edge, layer and order.
handoff-compare-compact: handoff-a handoff-compact
	$(PYTHON) compact/pins_compare.py $(HANDOFF_OUT)/A/dce_pins.csv $(HANDOFF_OUT)/C/dce_pins.csv \
	  > $(HANDOFF_WORK)/compare_A_C_pins.txt || { cat $(HANDOFF_WORK)/compare_A_C_pins.txt; exit 1; }
	$(PYTHON) $(FLOW_SCRIPTS)/views_compare.py $(HANDOFF_OUT)/A $(HANDOFF_OUT)/C > $(HANDOFF_WORK)/compare_A_C.txt
	cat $(HANDOFF_WORK)/compare_A_C_pins.txt $(HANDOFF_WORK)/compare_A_C.txt

# Each level's views against the same level's from another build (REPEAT_FROM, its handoff folder),
# as a release is checked against the working build. Every view must repeat (views_repeat.py).
#   make handoff-repeat REPEAT_FROM=/path/to/build/handoff [REPEAT_LEVELS="A B A1 G1 C"]
REPEAT_LEVELS ?= A B A1 G1 C
.PHONY: handoff-repeat
handoff-repeat:
	@test -n "$(REPEAT_FROM)" || { echo "handoff-repeat: set REPEAT_FROM to the other build's handoff folder"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)
	@status=0; for level in $(REPEAT_LEVELS); do \
	  echo "handoff-repeat $$level: $(HANDOFF_OUT)/$$level against $(REPEAT_FROM)/$$level"; \
	  $(PYTHON) $(FLOW_SCRIPTS)/views_repeat.py $(HANDOFF_OUT)/$$level $(REPEAT_FROM)/$$level \
	    > $(HANDOFF_WORK)/repeat_$$level.txt 2>&1 || status=1; \
	  cat $(HANDOFF_WORK)/repeat_$$level.txt; \
	done; exit $$status

# Skew window between the clock pins (integration notes, Clocks): the worst hold slack of the
# register crossings from core_clk to cfg_clk and back, in both modes, each corner in a session of
# its own, on the database with the parasitics of the level's sign-off run. Run after the sign-off
# runs; the sessions rerun every time.
#   make clock-window [WINDOW_LEVELS="A B A1 G1 C"] [WINDOW_RUN=name] (-j6 runs them side by side)
WINDOW_LEVELS ?= A B A1 G1 C
WINDOW_RUN ?= $(shell git rev-parse --short HEAD)
WINDOW_SIGNOFF_A = build/signoff/dce
WINDOW_SIGNOFF_B = build/signoff/dce_eco
WINDOW_SIGNOFF_A1 = build/signoff/dce_a1
WINDOW_SIGNOFF_G1 = build/signoff/dce_1ghz
WINDOW_SIGNOFF_C = build/signoff/dce_compact
WINDOW_SDC_func = $(HANDOFF_SDC_$(1))
WINDOW_SDC_shift = constraints/dce_shift.sdc
WINDOW_SPEF = $(WINDOW_SIGNOFF_$(1))/parasitics/$(2).spef
WINDOW_SESSIONS = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),window_$(mode)_$(corner)))

.PHONY: clock-window window-force
define clock_window_session
$(HANDOFF_WORK)/%/window_$(1)_$(2).csv: $(HANDOFF_WORK)/%/input.sha256 $(FLOW_SCRIPTS)/clock_window.tcl \
    $(FLOW_SCRIPTS)/handoff_libs.tcl $(HANDOFF_SEQ_LIBS) window-force
	@rm -f $$@
	@test -s $$(call WINDOW_SPEF,$$*,$(2)) || { echo "clock-window $$*: no parasitics at $$(call WINDOW_SPEF,$$*,$(2))"; exit 1; }
	$$(call handoff_run,$$*,window_$(1)_$(2),HANDOFF_CORNERS=$(2) SIGNOFF_MODE=$(1) WINDOW_LEVEL=$$* \
	  WINDOW_SDC=$$(call WINDOW_SDC_$(1),$$*) WINDOW_SPEF=$$(call WINDOW_SPEF,$$*,$(2)) WINDOW_OUT=$$@,clock_window.tcl)
endef
$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call clock_window_session,$(mode),$(corner)))))

$(HANDOFF_OUT)/%/clock_window.csv: $(foreach session,$(WINDOW_SESSIONS),$(HANDOFF_WORK)/%/$(session).csv)
	cat $^ > $@

clock-window: $(foreach level,$(WINDOW_LEVELS),$(HANDOFF_OUT)/$(level)/clock_window.csv)
	$(PYTHON) $(FLOW_SCRIPTS)/clock_window.py "$(WINDOW_RUN)" \
	  $(foreach level,$(WINDOW_LEVELS),$(level)=$(HANDOFF_OUT)/$(level)/clock_window.csv) > $(HANDOFF_OUT)/clock_window.rst
	cat $(HANDOFF_OUT)/clock_window.rst
