# ==============================================================================
# views.mk    Hand-off views of the routed block
# ==============================================================================

.PHONY: views base-views views-bad

VIEWS          = $(PROJECT_DIR)/build/views
VIEWS_SCRIPT   = $(PROJECT_DIR)/flow/views.tcl
VIEWS_REVISION = base

# The routed and repaired layout. A copy of its results can be named instead
# (VIEWS_LAYOUT=folder), which leaves the flow alone while it runs again.
VIEWS_LAYOUT ?= $(ECO_RESULTS)
VIEWS_ODB     = $(VIEWS_LAYOUT)/6_final.odb

# ------------------------------------------------------------------------------
# Libraries and parasitics by corner
# ------------------------------------------------------------------------------

VIEWS_CORNERS = slow typ fast

VIEWS_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
VIEWS_SRAM  = $(SRAM_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist

# The kit has no SRAM view at -40 C, so the fast corner pairs the cells at
# -40 C with the SRAM at -55 C
VIEWS_LIBS_slow = $(VIEWS_CELLS)_slow_1p08V_125C.lib $(VIEWS_SRAM)_slow_1p08V_125C.lib
VIEWS_LIBS_typ  = $(VIEWS_CELLS)_typ_1p20V_25C.lib   $(VIEWS_SRAM)_typ_1p20V_25C.lib
VIEWS_LIBS_fast = $(VIEWS_CELLS)_fast_1p32V_m40C.lib $(VIEWS_SRAM)_fast_1p32V_m55C.lib

# The kit has one set of extraction rules. The flow's nominal extraction is
# the typical view. Sign-off reads the slow corner at 1.12 times its
# capacitance, and the fast view takes the same share off.
VIEWS_SPEF_FACTOR_slow = 1.12
VIEWS_SPEF_FACTOR_fast = 0.88

# Corners whose models each model is checked against
VIEWS_SLOWER_slow =
VIEWS_SLOWER_typ  = slow
VIEWS_SLOWER_fast = slow typ

VIEW_FILES = ouse_hrc.v ouse_hrc.power.v ouse_hrc.gds ouse_hrc.lef \
             $(foreach corner,$(VIEWS_CORNERS),ouse_hrc_$(corner).spef ouse_hrc_$(corner).lib) \
             ouse_hrc_func.sdc ouse_hrc_shift.sdc constraints/func.sdc constraints/shift.sdc \
             ouse_hrc_model.sdc

# ------------------------------------------------------------------------------
# Router sessions
# ------------------------------------------------------------------------------

# Session $(1) at corner $(2) with the settings $(3), whose outputs $(4) are
# removed again if it fails
views_session = mkdir -p $(VIEWS)/logs $(VIEWS)/check && cd $(VIEWS) \
    && CORNER=$(2) LIB_FILES="$(VIEWS_LIBS_$(2))" ODB_FILE=$(VIEWS_ODB) SPEF_FILE=$(VIEWS)/ouse_hrc_$(2).spef $(3) \
       $(OPENROAD_EXE) -threads 4 -exit -no_init $(VIEWS_SCRIPT) > $(VIEWS)/logs/$(1).log 2>&1 \
    || { tail -20 $(VIEWS)/logs/$(1).log; rm -f $(4); exit 1; }

# ------------------------------------------------------------------------------
# Copies of the layout and the constraints
# ------------------------------------------------------------------------------

$(VIEWS)/ouse_hrc.gds: $(VIEWS_LAYOUT)/6_final.gds
	mkdir -p $(@D)
	cp $< $@.tmp
	mv $@.tmp $@

$(VIEWS)/constraints/%.sdc: $(call by_content,$(PROJECT_DIR)/constraints/%.sdc)
	mkdir -p $(@D)
	cp $(PROJECT_DIR)/constraints/$*.sdc $@

# The timing models are written from the functional constraints without the
# driving cells, because a model writer can count the clock port's driving
# cell into every arc.
$(VIEWS)/ouse_hrc_model.sdc: $(call by_content,$(PROJECT_DIR)/constraints/func.sdc)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(PROJECT_DIR)/constraints/func.sdc > $@.tmp
	grep -q '^set_driving_cell' $(PROJECT_DIR)/constraints/func.sdc && ! grep -q 'set_driving_cell' $@.tmp
	mv $@.tmp $@

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The final stage's own SPEF comes from the platform's wire settings, which
# give each cut a tenth of the technology LEF's resistance. The typical view
# is therefore extracted again from the final DEF with the LEF's values, as
# sign-off extracts, and the other corners scale it.
$(VIEWS)/ouse_hrc_typ.spef: $(VIEWS_ODB) $(call by_content,$(PROJECT_DIR)/scripts/extract.tcl)
	mkdir -p $(@D)/logs
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 DEF_FILE=$(VIEWS_LAYOUT)/6_final.def SPEF_FILE=$@.tmp \
	    $(LAYOUT_RUN) $(PROJECT_DIR)/scripts/extract.tcl > $(@D)/logs/extract.log 2>&1 \
	    || { tail -20 $(@D)/logs/extract.log; exit 1; }
	mv $@.tmp $@

$(VIEWS)/ouse_hrc_slow.spef $(VIEWS)/ouse_hrc_fast.spef: $(VIEWS)/ouse_hrc_%.spef: $(VIEWS)/ouse_hrc_typ.spef
	python3 $(PROJECT_DIR)/scripts/scale_spef.py $< $@.tmp --factor $(VIEWS_SPEF_FACTOR_$*)
	mv $@.tmp $@

# ------------------------------------------------------------------------------
# Netlists, abstract and constraints as read
# ------------------------------------------------------------------------------

VIEWS_FUNC_FILES = $(addprefix $(VIEWS)/,ouse_hrc.v ouse_hrc.power.v ouse_hrc.lef ouse_hrc_func.sdc check/ouse_hrc_model_top.v)

$(VIEWS_FUNC_FILES) &: $(VIEWS_ODB) $(VIEWS)/ouse_hrc_slow.spef $(call by_content,$(PROJECT_DIR)/constraints/func.sdc $(VIEWS_SCRIPT)) \
                        $(SRAM_LIBS)
	$(call views_session,func,slow,SDC_FILE=$(PROJECT_DIR)/constraints/func.sdc SDC_OUT=$(VIEWS)/ouse_hrc_func.sdc \
	    NETLIST_FILE=$(VIEWS)/ouse_hrc.v POWER_NETLIST_FILE=$(VIEWS)/ouse_hrc.power.v LEF_FILE=$(VIEWS)/ouse_hrc.lef \
	    WRAPPER_FILE=$(VIEWS)/check/ouse_hrc_model_top.v,$(VIEWS_FUNC_FILES))

$(VIEWS)/ouse_hrc_shift.sdc: $(VIEWS_ODB) $(VIEWS)/ouse_hrc_slow.spef $(call by_content,$(PROJECT_DIR)/constraints/shift.sdc $(VIEWS_SCRIPT)) \
                             $(SRAM_LIBS)
	$(call views_session,shift,slow,SDC_FILE=$(PROJECT_DIR)/constraints/shift.sdc SDC_OUT=$@,$@)

# ------------------------------------------------------------------------------
# Timing models, one corner a session
# ------------------------------------------------------------------------------

$(VIEWS)/ouse_hrc_%.lib: $(VIEWS_ODB) $(VIEWS)/ouse_hrc_%.spef $(VIEWS)/ouse_hrc_model.sdc $(call by_content,$(VIEWS_SCRIPT)) $(SRAM_LIBS)
	$(call views_session,model_$*,$*,SDC_FILE=$(VIEWS)/ouse_hrc_model.sdc MODEL_FILE=$@,$@)

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

views_source = $(patsubst $(PROJECT_DIR)/%,%,$(abspath $(1)))

VIEWS_SOURCES = flow/views.mk flow/views.tcl constraints scripts/read_parasitics.tcl scripts/scale_spef.py scripts/extract.tcl

$(VIEWS)/MANIFEST: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	cd $(VIEWS) && { \
	    echo "Hand-off views of ouse_hrc, $(VIEWS_REVISION) revision, written by make $(VIEWS_REVISION)-views"; \
	    echo "commit  $$(git -C $(PROJECT_DIR) rev-parse HEAD)"; \
	    git -C $(PROJECT_DIR) diff --quiet HEAD -- $(VIEWS_SOURCES) \
	        && test -z "$$(git -C $(PROJECT_DIR) ls-files --others -- $(VIEWS_SOURCES))" \
	        || echo "        with uncommitted changes to the view scripts or constraints"; \
	    echo "layout  $(call views_source,$(VIEWS_LAYOUT)), written $$(date -u -r $(VIEWS_ODB) '+%Y-%m-%d %H:%M UTC')"; \
	    echo; \
	    entry() { printf '%-22s %11s  %s  %s\n' $$1 $$(stat -c %s $$1) $$(sha256sum < $$1 | cut -c 1-16) "$$2"; }; \
	    printf '%-22s %11s  %-16s  %s\n' file bytes sha256 source; \
	    entry ouse_hrc.v            "6_final.odb, physical-only cells left out, func session at slow"; \
	    entry ouse_hrc.power.v      "6_final.odb, supply pins, fill left out, func session at slow"; \
	    entry ouse_hrc.gds          "copy of 6_final.gds"; \
	    entry ouse_hrc.lef          "6_final.odb, abstract with occupied layers obstructed"; \
	    entry ouse_hrc_slow.spef    "ouse_hrc_typ.spef, capacitance times $(VIEWS_SPEF_FACTOR_slow)"; \
	    entry ouse_hrc_typ.spef     "nominal extraction of 6_final.def with the LEF's cut resistances"; \
	    entry ouse_hrc_fast.spef    "ouse_hrc_typ.spef, capacitance times $(VIEWS_SPEF_FACTOR_fast)"; \
	    entry ouse_hrc_slow.lib     "model session at slow, ouse_hrc_model.sdc, ouse_hrc_slow.spef"; \
	    entry ouse_hrc_typ.lib      "model session at typ, ouse_hrc_model.sdc, ouse_hrc_typ.spef"; \
	    entry ouse_hrc_fast.lib     "model session at fast, ouse_hrc_model.sdc, ouse_hrc_fast.spef"; \
	    entry ouse_hrc_func.sdc     "constraints/func.sdc as read in the func session at slow"; \
	    entry ouse_hrc_shift.sdc    "constraints/shift.sdc as read in the shift session at slow"; \
	    entry constraints/func.sdc  "copy of constraints/func.sdc"; \
	    entry constraints/shift.sdc "copy of constraints/shift.sdc"; \
	    entry ouse_hrc_model.sdc    "constraints/func.sdc without set_driving_cell"; \
	    echo; \
	    echo "The layout files are read from the layout folder above."; \
	} > MANIFEST.tmp
	mv $(VIEWS)/MANIFEST.tmp $@

# ------------------------------------------------------------------------------
# Check of the views
# ------------------------------------------------------------------------------

# Model check of corner $(2) on the views in folder $(1)
model_check = CHECK_MODEL=$(1)/ouse_hrc_$(2).lib WRAPPER_FILE=$(VIEWS)/check/ouse_hrc_model_top.v \
    SLOWER_LOGS="$(foreach slower,$(VIEWS_SLOWER_$(2)),$(1)/check/$(slower).log)" \
    $(OPENROAD_EXE) -threads 4 -exit -no_init $(VIEWS_SCRIPT) > $(1)/check/$(2).log 2>&1 \
    || { tail -n 3 $(1)/check/$(2).log; echo "FAIL model ouse_hrc_$(2).lib"; status=1; }; \
    sed -n 's/^\(clock_to_output\|minimum_period\|input_check\|Below\|FAIL\)/$(2)  &/p' $(1)/check/$(2).log;

# Views in folder $(1): each present and whole, the abstract's pins on the
# outline with antenna areas and TopMetal1 supplies, and each model read
# alone and faster than every slower corner
views_check = status=0; mkdir -p $(1)/check; \
    for view in $(VIEW_FILES); do \
        test -s $(1)/$$view || { echo "FAIL $$view missing or empty"; status=1; }; \
    done; \
    for view in ouse_hrc.v ouse_hrc.power.v; do \
        tail -n 1 $(1)/$$view | grep -q '^endmodule' || { echo "FAIL $$view cut short"; status=1; }; \
    done; \
    awk '/^  SIZE /{ width = $$2; height = $$4 } \
        /^  PIN /{ pin = $$2; use = ""; antenna = 0; edge = 0; layers = "" } \
        /^    USE /{ use = $$2 } \
        /ANTENNA(GATE|DIFF)AREA/{ antenna = 1 } \
        /^      LAYER /{ layers = layers " " $$2 } \
        /^        RECT /{ if ($$2 == 0 || $$3 == 0 || $$4 == width || $$5 == height) edge = 1 } \
        /^  END / && pin != "" { \
            if (use == "SIGNAL" && !antenna) { print "FAIL no antenna area on pin " pin; bad = 1 } \
            if (use == "SIGNAL" && !edge) { print "FAIL pin " pin " off the outline"; bad = 1 } \
            if (use != "SIGNAL" && layers !~ /^( TopMetal1)+$$/) { print "FAIL supply pin " pin " not on TopMetal1 alone"; bad = 1 } \
            if (use != "SIGNAL") supplies++; else signals++; pin = "" } \
        /^END LIBRARY/{ whole = 1 } \
        END { if (!whole) { print "FAIL ouse_hrc.lef cut short"; bad = 1 } \
              if (supplies != 2 || signals == 0) { print "FAIL " signals + 0 " signal and " supplies + 0 " supply pins in the abstract"; bad = 1 } \
              if (!bad) print "Abstract: " signals " signal pins on the outline with antenna areas, " supplies " supply pins on TopMetal1"; \
              exit bad }' $(1)/ouse_hrc.lef || status=1; \
    $(foreach corner,$(VIEWS_CORNERS),$(call model_check,$(1),$(corner))) \
    test $$status -eq 0

# Every revision, the final one from eco/final.mk and the metal change from
# eco/metal.mk
views: base-views final-views metal-views

base-views: $(addprefix $(VIEWS)/,$(VIEW_FILES) check/ouse_hrc_model_top.v MANIFEST)
	@$(call views_check,$(VIEWS))
	@echo "PASS $(words $(VIEW_FILES)) views in $(call views_source,$(VIEWS))"

# Two bad sets must be refused: one with the fast model cut short, and one
# whose fast model carries the slow corner's figures
views-bad: base-views
	rm -rf $(VIEWS)/check/bad && mkdir -p $(VIEWS)/check/bad
	for case in cut slow_as_fast; do \
	    mkdir -p $(VIEWS)/check/bad/$$case/constraints; \
	    for view in $(VIEW_FILES); do ln -s $(VIEWS)/$$view $(VIEWS)/check/bad/$$case/$$view; done; \
	    rm $(VIEWS)/check/bad/$$case/ouse_hrc_fast.lib; \
	done
	head -c $$(( $$(stat -c %s $(VIEWS)/ouse_hrc_fast.lib) / 2 )) $(VIEWS)/ouse_hrc_fast.lib > $(VIEWS)/check/bad/cut/ouse_hrc_fast.lib
	cp $(VIEWS)/ouse_hrc_slow.lib $(VIEWS)/check/bad/slow_as_fast/ouse_hrc_fast.lib
	for case in cut slow_as_fast; do \
	    echo "=== $$case"; \
	    if ( $(call views_check,$(VIEWS)/check/bad/$$case) ) > $(VIEWS)/check/bad/$$case.log 2>&1; then \
	        cat $(VIEWS)/check/bad/$$case.log; echo "FAIL the bad set $$case passed"; exit 1; fi; \
	    grep -E '^(fast|FAIL|\[ERROR)' $(VIEWS)/check/bad/$$case.log; \
	done
	grep -q "^fast  FAIL max clock-to-output of out_tvalid is .* not below" $(VIEWS)/check/bad/slow_as_fast.log
	grep -q "^FAIL model ouse_hrc_fast.lib" $(VIEWS)/check/bad/cut.log
	@echo "PASS both bad sets were refused"
