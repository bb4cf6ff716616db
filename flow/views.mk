# ==============================================================================
# views.mk : hand-off views of a revision for chip integration
# ==============================================================================

# views_rules writes the views of one revision into BUILD/views/ from its
# final database: GDS, LEF abstract, Liberty timing models and SPEF at each
# corner, the final netlist and the SDC of each mode. Each OpenROAD session
# loads one corner (the SDC views excepted) and runs on VIEWS_THREADS threads.
# The prerequisites of each target are taken in four steps of at most three
# sessions, so that make -j3 runs three at once and no more.

VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_THREADS ?= 2

# Extraction as sign-off makes it: the kit's OpenRCX rules of each corner, and
# the kit's via resistances in ohm per cut, which the rules lack and which the
# database holds only as the flow's estimates.
VIEWS_RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(VIEWS_RCX_$(1)).calibre
VIEWS_RCX_ss_100C_1v60 := max
VIEWS_RCX_tt_025C_1v80 := nom
VIEWS_RCX_ff_n40C_1v95 := min
VIEWS_VIA_RES := mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38

VIEWS_CELL_LIB = $(SC_LIB_DIR)/sky130_fd_sc_hd__$(1).lib

# views_session: script, log, environment
define views_session
	@mkdir -p $(@D) $(dir $(2))
	NUM_THREADS=$(VIEWS_THREADS) $(3) $(OPENROAD) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# views_rules: target, design, build folder, final database
# The database's .v and .gds beside it are the netlist and the layout. In the
# flow's own build folder the GDS rule of flow.mk makes the GDS; in another,
# make is called again with that folder as BUILD_DIR.
define views_rules
$(1)_SRAM    := $(3)/macros/$(SRAM_NAME)_TT_1p8V_25C.lib
$(1)_SPEF    := $(foreach corner,$(VIEWS_CORNERS),$(3)/views/$(2)_$(corner).spef)
$(1)_LIB     := $(foreach corner,$(VIEWS_CORNERS),$(3)/views/$(2)_$(corner).lib)
$(1)_LIB_OK  := $(foreach corner,$(VIEWS_CORNERS),$(3)/views_work/$(2)_$(corner).lib.ok)
$(1)_SDC     := $(3)/views/$(2)_func.sdc $(3)/views/$(2)_shift.sdc
$(1)_VIEWS   := $(3)/views/$(2).gds $(3)/views/$(2).lef $(3)/views/$(2).v \
                $$($(1)_LIB) $$($(1)_SPEF) $$($(1)_SDC)

.PHONY: $(1)
$(1): $$($(1)_SPEF) $(3)/views/$(2).gds $(3)/views/$(2).v $(3)/views_work/$(2)_func_model.sdc \
      .WAIT $$($(1)_LIB) .WAIT $(3)/views/$(2).lef $$($(1)_SDC) .WAIT $$($(1)_LIB_OK)
	@status=0; for view in $$($(1)_VIEWS); do \
	    if [ ! -s $$$$view ]; then echo "$(1): FAIL $$$$view is missing or empty; remove it to write it again"; status=1; fi; \
	done; \
	if [ $$$$status -ne 0 ]; then exit 1; fi
	@ls -l $$($(1)_VIEWS) | awk '{ printf "$(1): %12d  %s\n", $$$$5, $$$$9 }'
	@echo "$(1): PASS $$(words $$($(1)_VIEWS)) views from $(4)"

ifneq ($(3),$(BUILD_DIR))
$(basename $(4)).gds: $(4)
	$$(MAKE) --no-print-directory BUILD_DIR=$(3) DESIGN=$(2) $$@
endif

$(3)/views/$(2).gds: $(basename $(4)).gds
	@mkdir -p $$(@D)
	cp $$< $$@.tmp && mv -f $$@.tmp $$@

$(3)/views/$(2).v: $(basename $(4)).v $(4)
	@mkdir -p $$(@D)
	cp $$< $$@.tmp && mv -f $$@.tmp $$@

$(3)/views/$(2).lef: $(4) flow/views_lef.tcl
	$$(call views_session,flow/views_lef.tcl,$(3)/logs/views_lef.log,INPUT=$(4) OUTPUT=$$@)

$(3)/views/$(2)_%.spef: $(4) flow/views_spef.tcl
	$$(call views_session,flow/views_spef.tcl,$(3)/logs/views_spef_$$*.log,\
	    INPUT=$(4) CORNER=$$* RCX_RULES=$$(call VIEWS_RCX_RULES,$$*) VIA_RES="$(VIEWS_VIA_RES)" OUTPUT=$$@)

# The models are written from the func mode without a driver on the clocks.
$(3)/views_work/$(2)_func_model.sdc: $(SDC_FILES) flow/views_sdc.py
	$(PYTHON_EXE) flow/views_sdc.py $(SDC_FUNC) $$@

$(3)/views/$(2)_%.lib: $(3)/views/$(2)_%.spef $(3)/views_work/$(2)_func_model.sdc $(4) $$($(1)_SRAM) flow/views_model.tcl
	$$(call views_session,flow/views_model.tcl,$(3)/logs/views_model_$$*.log,\
	    INPUT=$(4) DESIGN=$(2) CORNER=$$* LIBS="$$(call VIEWS_CELL_LIB,$$*) $$($(1)_SRAM)" SPEF=$$< \
	    SDC=$(3)/views_work/$(2)_func_model.sdc REPORT=$(3)/views_work/$(2)_$$*_clock.txt OUTPUT=$$@)

# Each model is read back once in a fresh session; a failure stops make.
$(3)/views_work/$(2)_%.lib.ok: $(3)/views/$(2)_%.lib $(3)/views/$(2).lef flow/views_check_lib.tcl
	@mkdir -p $$(@D) $(3)/logs
	@rm -f $$@
	@LIB=$$< LEF=$(3)/views/$(2).lef DESIGN=$(2) $(OPENROAD) flow/views_check_lib.tcl > $(3)/logs/views_check_$$*.log 2>&1 \
	    || { tail -3 $(3)/logs/views_check_$$*.log; echo "$(1): FAIL $$< does not read back; remove it to write it again"; exit 1; }
	@grep "^views_check_lib:" $(3)/logs/views_check_$$*.log | tee $$@

$(3)/views/$(2)_func.sdc:  VIEWS_MODE_SDC := $(SDC_FUNC)
$(3)/views/$(2)_shift.sdc: VIEWS_MODE_SDC := $(SDC_SHIFT)
$$($(1)_SDC): $(SDC_FILES) $$($(1)_SPEF) $(4) $$($(1)_SRAM) flow/views_mode_sdc.tcl
	$$(call views_session,flow/views_mode_sdc.tcl,$(3)/logs/views_sdc_$$(notdir $$(basename $$@)).log,\
	    INPUT=$(4) SDC=$$(VIEWS_MODE_SDC) \
	    CORNER_VIEWS="$(foreach corner,$(VIEWS_CORNERS),$(corner) {$(call VIEWS_CELL_LIB,$(corner)) $(3)/macros/$(SRAM_NAME)_TT_1p8V_25C.lib} $(3)/views/$(2)_$(corner).spef)" \
	    OUTPUT=$$@)
endef

# The base revision from the flow's final database. The functional change
# (ECO) revision is one more line of the same kind, with its own folder.
ECO_BUILD_DIR ?= build/$(DESIGN)_eco
$(eval $(call views_rules,views,$(DESIGN),$(BUILD_DIR),$(BUILD_DIR)/6_final.odb))
ifneq ($(ECO_BUILD_DIR),$(BUILD_DIR))
$(eval $(call views_rules,views-eco,$(DESIGN),$(ECO_BUILD_DIR),$(ECO_BUILD_DIR)/6_final.odb))
endif

# ------------------------------------------------------------------------------
# Pin table of the integration notes
# ------------------------------------------------------------------------------

.PHONY: pin-table
pin-table: $(BUILD_DIR)/6_final.odb scripts/pin_table.tcl
	@mkdir -p $(LOG_DIR)
	INPUT=$< DOC=doc/integration.rst $(OPENROAD) scripts/pin_table.tcl > $(LOG_DIR)/pin_table.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/pin_table.log; exit 1; }
	@grep "^pin_table:" $(LOG_DIR)/pin_table.log
