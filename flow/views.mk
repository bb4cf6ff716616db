# ==============================================================================
# views.mk : hand-off views of a revision for chip integration
# ==============================================================================

# views_rules writes the views of one revision into BUILD/views/ from its
# final database: GDS, LEF abstract, Liberty timing models of each mode at
# each corner, SPEF at each corner, the final netlist with and without
# supplies and the SDC of each mode. Each OpenROAD session loads one corner
# (the SDC views excepted) and runs on VIEWS_THREADS threads. The
# prerequisites of each target are taken in four steps (parasitics, models,
# abstract and netlists, read-back checks), and make -j3 runs three sessions
# at once.

VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES   := func shift
VIEWS_THREADS ?= 2

VIEWS_SDC_func  := $(SDC_FUNC)
VIEWS_SDC_shift := $(SDC_SHIFT)

# Ports that each mode's models must time, as glob patterns on the port bits
VIEWS_ARC_PORTS_func  := sf* axi_wdata* axi_rdata* apb_wdata* apb_rdata* irq
VIEWS_ARC_PORTS_shift := scan_in* scan_out*

# Extraction as sign-off makes it: the kit's OpenRCX rules of each corner, and
# the kit's via resistances in ohm per cut, which the rules lack and which the
# database holds only as the flow's estimates.
VIEWS_RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(VIEWS_RCX_$(1)).calibre
VIEWS_RCX_ss_100C_1v60 := max
VIEWS_RCX_tt_025C_1v80 := nom
VIEWS_RCX_ff_n40C_1v95 := min
VIEWS_VIA_RES := mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38

VIEWS_CELL_LIB = $(SC_LIB_DIR)/sky130_fd_sc_hd__$(1).lib
VIEWS_TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
VIEWS_CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

# Supply pins of the abstract. VIEWS_EDGE_PINS names the die edges (west,
# east, south, north) that each of them must reach; the check reports every
# edge either way. The met5 straps run east to west, where the chip's grid
# abuts them.
VIEWS_POWER     := VPWR
VIEWS_GROUND    := VGND
VIEWS_EDGE_PINS ?= west east

# views_session: script, log, environment
define views_session
	@mkdir -p $(@D) $(dir $(2))
	NUM_THREADS=$(VIEWS_THREADS) $(3) $(OPENROAD) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# views_check: log, view, command
# A check that fails names its view and log and stops make. One that passes
# leaves its summary lines in BUILD/views_work/VIEW.ok, which the target
# prints.
define views_check
	@mkdir -p $(@D) $(dir $(1))
	@rm -f $@
	@$(3) > $(1) 2>&1 || { tail -12 $(1); echo "$(VIEWS_TARGET): FAIL $(2) fails its check ($(1))"; exit 1; }
	@grep "^views_check[a-z_]*:" $(1) > $@
endef

# views_rules: target, design, build folder, final database
# The database's .v, .def and .gds beside it are the netlist, the die and the
# layout. In the flow's own build folder the GDS rule of flow.mk makes the
# GDS; in another, make is called again with that folder as BUILD_DIR.
define views_rules
$(1)_SRAM    := $(3)/macros/$(SRAM_NAME)_TT_1p8V_25C.lib
$(1)_SPEF    := $(foreach corner,$(VIEWS_CORNERS),$(3)/views/$(2)_$(corner).spef)
$(1)_LIB     := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(3)/views/$(2)_$(mode)_$(corner).lib))
$(1)_SDC     := $(foreach mode,$(VIEWS_MODES),$(3)/views/$(2)_$(mode).sdc)
$(1)_VIEWS   := $(3)/views/$(2).gds $(3)/views/$(2).lef $(3)/views/$(2).v $(3)/views/$(2)_pg.v \
                $$($(1)_LIB) $$($(1)_SPEF) $$($(1)_SDC)
$(1)_CHECKS  := $$(patsubst $(3)/views/%,$(3)/views_work/%.ok,$$($(1)_LIB) $(3)/views/$(2).lef $(3)/views/$(2)_pg.v)

# The views folder holds the views and nothing else, so that it can be
# handed off as it is.
.PHONY: $(1)
$(1): $$($(1)_SPEF) $(3)/views/$(2).gds $(3)/views/$(2).v \
      $(foreach mode,$(VIEWS_MODES),$(3)/views_work/$(2)_$(mode)_model.sdc) \
      .WAIT $$($(1)_LIB) \
      .WAIT $(3)/views/$(2).lef $(3)/views/$(2)_pg.v $$($(1)_SDC) \
      .WAIT $$($(1)_CHECKS)
	@status=0; for view in $$($(1)_VIEWS); do \
	    if [ ! -s $$$$view ]; then echo "$(1): FAIL $$$$view is missing or empty; remove it to write it again"; status=1; fi; \
	done; \
	for file in $(3)/views/*; do \
	    case " $$($(1)_VIEWS) " in *" $$$$file "*) ;; *) echo "$(1): FAIL $$$$file is not a view; remove it"; status=1;; esac; \
	done; \
	if [ $$$$status -ne 0 ]; then exit 1; fi
	@ls -l $$($(1)_VIEWS) | awk '{ printf "$(1): %12d  %s\n", $$$$5, $$$$9 }'
	@cat $$($(1)_CHECKS) | sed 's/^/$(1): /'
	@echo "$(1): PASS $$(words $$($(1)_VIEWS)) views from $(4)"

$$($(1)_CHECKS): VIEWS_TARGET := $(1)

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

$(3)/views/$(2)_pg.v: $(4) flow/views_netlist.tcl
	$$(call views_session,flow/views_netlist.tcl,$(3)/logs/views_netlist.log,INPUT=$(4) OUTPUT=$$@)

$(3)/views/$(2).lef: $(4) flow/views_lef.tcl
	$$(call views_session,flow/views_lef.tcl,$(3)/logs/views_lef.log,INPUT=$(4) OUTPUT=$$@)

$(3)/views/$(2)_%.spef: $(4) flow/views_spef.tcl
	$$(call views_session,flow/views_spef.tcl,$(3)/logs/views_spef_$$*.log,\
	    INPUT=$(4) CORNER=$$* RCX_RULES=$$(call VIEWS_RCX_RULES,$$*) VIA_RES="$(VIEWS_VIA_RES)" OUTPUT=$$@)

# The abstract is checked against the die and the plain netlist's ports. The
# check takes a second and VIEWS_EDGE_PINS may change between runs, so it
# runs every time.
.PHONY: $(3)/views_work/$(2).lef.ok
$(3)/views_work/$(2).lef.ok: $(3)/views/$(2).lef $(3)/views/$(2).v $(basename $(4)).def flow/views_check_lef.tcl
	$$(call views_check,$(3)/logs/views_check_lef.log,$$<,\
	    DESIGN=$(2) LEF=$$< NETLIST=$(3)/views/$(2).v DEF=$(basename $(4)).def TECH_LEF=$(VIEWS_TECH_LEF) \
	    POWER=$(VIEWS_POWER) GROUND=$(VIEWS_GROUND) EDGE_PINS="$(VIEWS_EDGE_PINS)" $(OPENROAD) flow/views_check_lef.tcl)

$(3)/views_work/$(2)_pg.v.ok: $(3)/views/$(2)_pg.v $(3)/views/$(2).v $(3)/macros/$(SRAM_NAME).lef flow/views_check_supply.py
	$$(call views_check,$(3)/logs/views_check_supply.log,$$<,\
	    $(PYTHON_EXE) flow/views_check_supply.py $$< --plain $(3)/views/$(2).v --lef $(VIEWS_CELL_LEF) \
	    --lef $(3)/macros/$(SRAM_NAME).lef --power $(VIEWS_POWER) --ground $(VIEWS_GROUND))

$$(foreach mode,$(VIEWS_MODES),$$(eval $$(call views_mode_rules,$(1),$(2),$(3),$(4),$$(mode))))
endef

# views_mode_rules: target, design, build folder, final database, mode
# The models are written without a driver on the clocks, each read back once
# in a fresh session.
define views_mode_rules
$(3)/views_work/$(2)_$(5)_model.sdc: $(SDC_FILES) flow/views_sdc.py
	$(PYTHON_EXE) flow/views_sdc.py $(VIEWS_SDC_$(5)) $$@

$(3)/views/$(2)_$(5)_%.lib: $(3)/views/$(2)_%.spef $(3)/views_work/$(2)_$(5)_model.sdc $(4) $$($(1)_SRAM) flow/views_model.tcl
	$$(call views_session,flow/views_model.tcl,$(3)/logs/views_model_$(5)_$$*.log,\
	    INPUT=$(4) DESIGN=$(2) MODE=$(5) CORNER=$$* LIBS="$$(call VIEWS_CELL_LIB,$$*) $$($(1)_SRAM)" SPEF=$$< \
	    SDC=$(3)/views_work/$(2)_$(5)_model.sdc REPORT=$(3)/views_work/$(2)_$(5)_$$*_clock.txt OUTPUT=$$@)

$(3)/views_work/$(2)_$(5)_%.lib.ok: $(3)/views/$(2)_$(5)_%.lib $(3)/views/$(2).lef flow/views_check_lib.tcl
	$$(call views_check,$(3)/logs/views_check_$(5)_$$*.log,$$<,\
	    LIB=$$< LEF=$(3)/views/$(2).lef DESIGN=$(2) MODE=$(5) CORNER=$$* ARC_PORTS="$(VIEWS_ARC_PORTS_$(5))" \
	    $(OPENROAD) flow/views_check_lib.tcl)

$(3)/views/$(2)_$(5).sdc: $(SDC_FILES) $$($(1)_SPEF) $(4) $$($(1)_SRAM) flow/views_mode_sdc.tcl
	$$(call views_session,flow/views_mode_sdc.tcl,$(3)/logs/views_sdc_$(2)_$(5).log,\
	    INPUT=$(4) SDC=$(VIEWS_SDC_$(5)) \
	    CORNER_VIEWS="$(foreach corner,$(VIEWS_CORNERS),$(corner) {$(call VIEWS_CELL_LIB,$(corner)) $$($(1)_SRAM)} $(3)/views/$(2)_$(corner).spef)" \
	    OUTPUT=$$@)
endef

# The base revision from the flow's final database. The functional change
# (ECO) revision is one more line of the same kind, with its own folder. A
# released folder must stay as it is, so name its database, GDS and SRAM
# views with make -o when writing its views again.
ECO_BUILD_DIR ?= build/$(DESIGN)_eco
$(eval $(call views_rules,views,$(DESIGN),$(BUILD_DIR),$(BUILD_DIR)/6_final.odb))
ifneq ($(ECO_BUILD_DIR),$(BUILD_DIR))
$(eval $(call views_rules,views-eco,$(DESIGN),$(ECO_BUILD_DIR),$(ECO_BUILD_DIR)/6_final.odb))
endif

# ------------------------------------------------------------------------------
# Checks of the views on damaged inputs
# ------------------------------------------------------------------------------

# The checks read a small test block in tests/cases/views. Each sound input
# must pass and each damaged one fail, for the reason named.
VIEWS_CASES  := tests/cases/views
VIEWS_FAULTS := $(BUILD_DIR)/views_work/faults

# LEF, edges that the supplies must reach
VIEWS_CASE_LEF = DESIGN=block LEF=$(VIEWS_CASES)/$(1) NETLIST=$(VIEWS_CASES)/block.v DEF=$(VIEWS_CASES)/block.def \
    TECH_LEF=$(VIEWS_TECH_LEF) POWER=VPWR GROUND=VGND EDGE_PINS="$(2)" $(OPENROAD) flow/views_check_lef.tcl
# netlist with supplies
VIEWS_CASE_SUPPLY = $(PYTHON_EXE) flow/views_check_supply.py $(VIEWS_CASES)/$(1) --plain $(VIEWS_CASES)/block.v \
    --lef $(VIEWS_CELL_LEF) --lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef --power VPWR --ground VGND
# Liberty, mode, corner, ports to be timed
VIEWS_CASE_LIB = LIB=$(VIEWS_CASES)/$(1) LEF=$(VIEWS_CASES)/block.lef DESIGN=block MODE=$(2) CORNER=$(3) \
    ARC_PORTS="$(4)" $(OPENROAD) flow/views_check_lib.tcl

# views_case: command, case, reason of the failure (none for a sound input)
define views_case
	@if $(1) > $(VIEWS_FAULTS)/$(2).log 2>&1; then \
	    if [ -n '$(3)' ]; then echo "views-check-faults: FAIL $(2) passed a damaged input"; exit 1; fi; \
	    echo "views-check-faults: $(2) passes: $$(grep '^views_check' $(VIEWS_FAULTS)/$(2).log | tail -1)"; \
	elif [ -z '$(3)' ]; then \
	    tail -3 $(VIEWS_FAULTS)/$(2).log; echo "views-check-faults: FAIL $(2) fails on a sound input"; exit 1; \
	elif ! grep -qF '$(3)' $(VIEWS_FAULTS)/$(2).log; then \
	    tail -3 $(VIEWS_FAULTS)/$(2).log; echo "views-check-faults: FAIL $(2) failed for another reason"; exit 1; \
	else \
	    echo "views-check-faults: $(2) fails as it should: $$(grep -m 1 -F '$(3)' $(VIEWS_FAULTS)/$(2).log)"; \
	fi
endef

.PHONY: views-check-faults
views-check-faults:
	@rm -rf $(VIEWS_FAULTS) && mkdir -p $(VIEWS_FAULTS)
	$(call views_case,$(call VIEWS_CASE_LEF,block.lef,),sound_lef,)
	$(call views_case,$(call VIEWS_CASE_LEF,block_edges.lef,west east),sound_lef_edges,)
	$(call views_case,$(call VIEWS_CASE_LEF,block_no_vgnd.lef,),lef_no_vgnd,no PIN VGND)
	$(call views_case,$(call VIEWS_CASE_LEF,block_use.lef,),lef_use,PIN VGND is USE SIGNAL)
	$(call views_case,$(call VIEWS_CASE_LEF,block_met4.lef,),lef_met4,PIN VPWR has shapes on met4)
	$(call views_case,$(call VIEWS_CASE_LEF,block_size.lef,),lef_size,is not the die)
	$(call views_case,$(call VIEWS_CASE_LEF,block_no_pin.lef,),lef_no_pin,no PIN scan_in[1])
	$(call views_case,$(call VIEWS_CASE_LEF,block_direction.lef,),lef_direction,PIN q has DIRECTION INPUT)
	$(call views_case,$(call VIEWS_CASE_LEF,block.lef,west east),lef_edges,reaches no west edge)
	$(call views_case,$(call VIEWS_CASE_SUPPLY,block_pg.v),sound_supply,)
	$(call views_case,$(call VIEWS_CASE_SUPPLY,block_pg_cut.v),supply_cut,supply pins unconnected (flop1/VGND))
	$(call views_case,$(call VIEWS_CASE_SUPPLY,block_pg_swapped.v),supply_swapped,out1 connects VNB to VPWR)
	$(call views_case,$(call VIEWS_CASE_SUPPLY,block_pg_no_port.v),supply_no_port,VGND is not a port)
	$(call views_case,$(call VIEWS_CASE_SUPPLY,block_pg_dropped.v),supply_dropped,instances of the plain netlist missing)
	$(call views_case,$(call VIEWS_CASE_LIB,block_func_tt_025C_1v80.lib,func,tt_025C_1v80,d q),sound_lib_func,)
	$(call views_case,$(call VIEWS_CASE_LIB,block_shift_tt_025C_1v80.lib,shift,tt_025C_1v80,scan_in* scan_out*),sound_lib_shift,)
	$(call views_case,$(call VIEWS_CASE_LIB,block_tt_025C_1v80.lib,func,tt_025C_1v80,d q),lib_file_name,is not named block_func_tt_025C_1v80.lib)
	$(call views_case,$(call VIEWS_CASE_LIB,block_shift_ss_100C_1v60.lib,shift,ss_100C_1v60,scan_in* scan_out*),lib_library_name,holds the library block_ss_100C_1v60)
	$(call views_case,$(call VIEWS_CASE_LIB,block_shift_ff_n40C_1v95.lib,shift,ff_n40C_1v95,scan_in* scan_out*),lib_untimed,no timing arc to 1 ports of scan_out*)
	@echo "views-check-faults: PASS $$(ls $(VIEWS_FAULTS) | grep -vc '^sound_') damaged inputs fail for their reasons, $$(ls $(VIEWS_FAULTS) | grep -c '^sound_') sound ones pass"

# ------------------------------------------------------------------------------
# Pin table of the integration notes
# ------------------------------------------------------------------------------

.PHONY: pin-table
pin-table: $(BUILD_DIR)/6_final.odb scripts/pin_table.tcl
	@mkdir -p $(LOG_DIR)
	INPUT=$< DOC=doc/integration.rst $(OPENROAD) scripts/pin_table.tcl > $(LOG_DIR)/pin_table.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/pin_table.log; exit 1; }
	@grep "^pin_table:" $(LOG_DIR)/pin_table.log
