# ==============================================================================
# docs.mk : figures of the documents from a final database
# ==============================================================================

.PHONY: floorplan-tables pin-loads

# ------------------------------------------------------------------------------
# Floorplan tables
# ------------------------------------------------------------------------------

floorplan-tables: $(BUILD_DIR)/6_final.odb scripts/floorplan_tables.tcl scripts/pin_table.tcl
	@mkdir -p $(LOG_DIR)
	INPUT=$< CHAINS=$(REPORT_DIR)/scan_chains.txt DOC=doc/floorplan.rst $(OPENROAD) scripts/floorplan_tables.tcl \
	    > $(LOG_DIR)/floorplan_tables.log 2>&1 || { tail -20 $(LOG_DIR)/floorplan_tables.log; exit 1; }
	@grep "^floorplan_tables:" $(LOG_DIR)/floorplan_tables.log

# ------------------------------------------------------------------------------
# Input port loads
# ------------------------------------------------------------------------------

# On sign-off's parasitics of the layout, one corner a session. The SRAM
# pins take their capacitance from its typical view at every corner.
PIN_LOAD_SPEF_DIR ?= build/signoff/full-$(notdir $(BUILD_DIR))/parasitics
PIN_LOAD_REPORTS  := $(foreach corner,$(VIEWS_CORNERS),$(REPORT_DIR)/pin_loads_$(corner).txt)

pin-loads: $(PIN_LOAD_REPORTS)
	@cat $(foreach corner,$(VIEWS_CORNERS),$(LOG_DIR)/pin_loads_$(corner).log) | grep "^pin_loads:"

$(REPORT_DIR)/pin_loads_%.txt: $(BUILD_DIR)/6_final.odb $(PIN_LOAD_SPEF_DIR)/%.spef scripts/pin_loads.tcl
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	NUM_THREADS=$(VIEWS_THREADS) INPUT=$< CORNER=$* SPEF=$(PIN_LOAD_SPEF_DIR)/$*.spef OUTPUT=$@ \
	    LIBS="$(call VIEWS_CELL_LIB,$*) $(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib" \
	    $(OPENROAD) scripts/pin_loads.tcl > $(LOG_DIR)/pin_loads_$*.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/pin_loads_$*.log; exit 1; }
