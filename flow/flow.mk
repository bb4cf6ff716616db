# ==============================================================================
# flow.mk : physical flow from RTL to GDS
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

DESIGN       ?= rmap_target
BUILD_DIR    ?= build/$(DESIGN)
NUM_THREADS  ?= 8
WINDOW_DEPTH ?=
DESIGN_JSON  ?= design.json
RTL_FILES    ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

CLOCK_PERIOD_PS := 13333
PLATFORM_DIR    := $(FLOW_HOME)/platforms/sky130hd
SC_LIB_DIR      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
LIB_SLOW        := $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_TYPICAL     := $(SC_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
LIB_FAST        := $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_DIR        := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAME       := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEF        := $(BUILD_DIR)/macros/$(SRAM_NAME).lef
SRAM_LIB        := $(BUILD_DIR)/macros/$(SRAM_NAME)_TT_1p8V_25C.lib
PYTHON_EXE      ?= python3

SDC_FUNC  := constraints/rmap_target_func.sdc
SDC_SHIFT := constraints/rmap_target_shift.sdc
SDC_FILES := constraints/rmap_target_common.sdc $(SDC_FUNC) $(SDC_SHIFT)

FLOW_COMMON := flow/load.tcl flow/settings.tcl flow/macro_groups.tcl
STAMP_DIR   := $(BUILD_DIR)/stamps
LOG_DIR     := $(BUILD_DIR)/logs
REPORT_DIR  := $(BUILD_DIR)/reports

FLOW_ENV := DESIGN=$(DESIGN) NUM_THREADS=$(NUM_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
            LIB_SLOW=$(LIB_SLOW) LIB_TYPICAL=$(LIB_TYPICAL) LIB_FAST=$(LIB_FAST) SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) \
            SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) REPORT_DIR=$(REPORT_DIR) BUILD_DIR=$(BUILD_DIR)

OPENROAD := openroad -exit -no_init

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage runs again only when the hash of its inputs and settings changes, so
# that a fresh checkout with new file dates rebuilds nothing.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) || echo missing; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: flow-stamp-force
flow-stamp-force:

# ------------------------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------------------------

SRAM_SOURCES := $(SRAM_DIR)/lef/$(SRAM_NAME).lef $(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib

$(STAMP_DIR)/sram.sha: flow-stamp-force
	$(call write_stamp,flow/sram_views.tcl $(SRAM_SOURCES),)

$(SRAM_LEF) $(SRAM_LIB) &: $(STAMP_DIR)/sram.sha
	tclsh flow/sram_views.tcl $(SRAM_SOURCES) $(BUILD_DIR)/macros

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(STAMP_DIR)/synth.sha: $(SRAM_LIB) flow-stamp-force
	$(call write_stamp,flow/synth.tcl $(RTL_FILES) $(SRAM_LIB),$(RTL_FILES) $(WINDOW_DEPTH) $(CLOCK_PERIOD_PS) $(LIB_SLOW) $(NUM_THREADS) $(shell yosys -V))

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_JSON) lists none"; exit 1; }
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(FLOW_ENV) RTL_FILES="$(RTL_FILES)" WINDOW_DEPTH="$(WINDOW_DEPTH)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	    WORK_DIR=$(BUILD_DIR) OUTPUT=$@.tmp yosys -c flow/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }
	mv -f $@.tmp $@

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/scan_replace.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl

$(STAMP_DIR)/floorplan.sha: $(BUILD_DIR)/1_synth.v $(SRAM_LEF) $(SRAM_LIB) flow-stamp-force
	$(call write_stamp,$(FLOORPLAN_SCRIPTS) $(FLOW_COMMON) $(SDC_FILES) $(filter-out flow-stamp-force,$^),$(NUM_THREADS) $(LIB_SLOW) $(LIB_TYPICAL) $(LIB_FAST) $(shell openroad -version))

# ------------------------------------------------------------------------------
# Stages in OpenROAD
# ------------------------------------------------------------------------------

# run_stage: script, input, log name
define run_stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(FLOW_ENV) INPUT=$(2) OUTPUT=$@ $(OPENROAD) $(1) > $(LOG_DIR)/$(3).log 2>&1 \
	    || { tail -20 $(LOG_DIR)/$(3).log; exit 1; }
endef

# run_stage_again: as run_stage, for a stage on the routed database whose
# detailed route can stop on DRT-1231 (flow/run_again.sh).
define run_stage_again
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	sh flow/run_again.sh $@ $(LOG_DIR)/$(3).log env $(FLOW_ENV) INPUT=$(2) OUTPUT=$@ $(OPENROAD) $(1)
endef

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	$(call run_stage,flow/floorplan.tcl,$(BUILD_DIR)/1_synth.v,2_floorplan)

$(STAMP_DIR)/global_place.sha: $(BUILD_DIR)/2_floorplan.odb flow-stamp-force
	$(call write_stamp,flow/global_place.tcl flow/scan_chains.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD_DIR)/2_floorplan.odb,$(NUM_THREADS))

$(BUILD_DIR)/3_1_place_gp.odb: $(STAMP_DIR)/global_place.sha
	$(call run_stage,flow/global_place.tcl,$(BUILD_DIR)/2_floorplan.odb,3_1_place_gp)

$(STAMP_DIR)/place.sha: $(BUILD_DIR)/3_1_place_gp.odb flow-stamp-force
	$(call write_stamp,flow/place.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD_DIR)/3_1_place_gp.odb,$(NUM_THREADS))

$(BUILD_DIR)/3_place.odb: $(STAMP_DIR)/place.sha
	$(call run_stage,flow/place.tcl,$(BUILD_DIR)/3_1_place_gp.odb,3_place)

$(STAMP_DIR)/cts.sha: $(BUILD_DIR)/3_place.odb flow-stamp-force
	$(call write_stamp,flow/cts.tcl flow/clock_settings.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD_DIR)/3_place.odb,$(NUM_THREADS))

$(BUILD_DIR)/4_1_cts.odb: $(STAMP_DIR)/cts.sha
	$(call run_stage,flow/cts.tcl,$(BUILD_DIR)/3_place.odb,4_1_cts)

$(STAMP_DIR)/cts_balance.sha: $(BUILD_DIR)/4_1_cts.odb flow-stamp-force
	$(call write_stamp,flow/cts_balance.tcl flow/clock_settings.tcl flow/route_settings.tcl flow/corner_rc.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD_DIR)/4_1_cts.odb,$(NUM_THREADS))

$(BUILD_DIR)/4_2_cts_balance.odb: $(STAMP_DIR)/cts_balance.sha
	$(call run_stage,flow/cts_balance.tcl,$(BUILD_DIR)/4_1_cts.odb,4_2_cts_balance)

$(STAMP_DIR)/cts_repair.sha: $(BUILD_DIR)/4_2_cts_balance.odb flow-stamp-force
	$(call write_stamp,flow/cts_repair.tcl flow/clock_settings.tcl flow/route_settings.tcl flow/corner_rc.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD_DIR)/4_2_cts_balance.odb,$(NUM_THREADS))

$(BUILD_DIR)/4_cts.odb: $(STAMP_DIR)/cts_repair.sha
	$(call run_stage,flow/cts_repair.tcl,$(BUILD_DIR)/4_2_cts_balance.odb,4_cts)

# ------------------------------------------------------------------------------
# Routing and final views
# ------------------------------------------------------------------------------

$(STAMP_DIR)/global_route.sha: $(BUILD_DIR)/4_cts.odb flow-stamp-force
	$(call write_stamp,flow/global_route.tcl flow/route_settings.tcl flow/corner_rc.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD_DIR)/4_cts.odb,$(NUM_THREADS))

$(BUILD_DIR)/5_1_grt.odb: $(STAMP_DIR)/global_route.sha
	$(call run_stage,flow/global_route.tcl,$(BUILD_DIR)/4_cts.odb,5_1_grt)

RCX_RULES    := $(foreach rules,max nom min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rules).calibre)
ROUTE_SPEFS  := $(foreach corner,slow typical fast,$(BUILD_DIR)/5_route_$(corner).spef)
REPAIR_SPEF  ?=
REPAIR_SPEFS := $(if $(REPAIR_SPEF),$(foreach name,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(subst CORNER,$(name),$(REPAIR_SPEF))))

# Extraction reads the PDK's rules, and the repair stage may read sign-off's
# parasitics in place of the routed stage's (REPAIR_SPEF, with CORNER in place
# of the corner name).
$(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_2_route_repair.odb $(BUILD_DIR)/5_3_route_hold.odb $(BUILD_DIR)/6_final.odb: FLOW_ENV += PDK_ROOT=$(PDK_ROOT)
$(BUILD_DIR)/5_2_route_repair.odb: FLOW_ENV += REPAIR_SPEF=$(REPAIR_SPEF)

$(STAMP_DIR)/detail_route.sha: $(BUILD_DIR)/5_1_grt.odb flow-stamp-force
	$(call write_stamp,flow/detail_route.tcl flow/route_common.tcl $(FLOW_COMMON) $(SDC_FILES) $(RCX_RULES) $(BUILD_DIR)/5_1_grt.odb,$(NUM_THREADS))

$(BUILD_DIR)/5_route.odb: $(STAMP_DIR)/detail_route.sha
	$(call run_stage,flow/detail_route.tcl,$(BUILD_DIR)/5_1_grt.odb,5_route)

$(ROUTE_SPEFS): $(BUILD_DIR)/5_route.odb
	@test -f $@ || { echo "$@ is missing: the route stage writes it after its checkpoint"; exit 1; }

$(STAMP_DIR)/route_repair.sha: $(BUILD_DIR)/5_route.odb $(ROUTE_SPEFS) flow-stamp-force
	$(call write_stamp,flow/route_repair.tcl flow/route_common.tcl flow/route_antennas.tcl flow/run_again.sh $(FLOW_COMMON) $(SDC_FILES) $(RCX_RULES) $(BUILD_DIR)/5_route.odb $(ROUTE_SPEFS) $(REPAIR_SPEFS),$(NUM_THREADS) $(REPAIR_SPEF))

$(BUILD_DIR)/5_2_route_repair.odb: $(STAMP_DIR)/route_repair.sha
	$(call run_stage_again,flow/route_repair.tcl,$(BUILD_DIR)/5_route.odb,5_2_route_repair)

REPAIR_OUT_SPEFS := $(foreach corner,slow typical fast,$(BUILD_DIR)/5_2_route_repair_$(corner).spef)

$(REPAIR_OUT_SPEFS): $(BUILD_DIR)/5_2_route_repair.odb
	@test -f $@ || { echo "$@ is missing: the repair round writes it after its checkpoint"; exit 1; }

$(STAMP_DIR)/route_hold.sha: $(BUILD_DIR)/5_2_route_repair.odb $(REPAIR_OUT_SPEFS) flow-stamp-force
	$(call write_stamp,flow/route_hold.tcl flow/route_common.tcl flow/route_antennas.tcl flow/route_check.tcl flow/run_again.sh $(FLOW_COMMON) $(SDC_FILES) $(RCX_RULES) $(BUILD_DIR)/5_2_route_repair.odb $(REPAIR_OUT_SPEFS),$(NUM_THREADS))

$(BUILD_DIR)/5_3_route_hold.odb: $(STAMP_DIR)/route_hold.sha
	$(call run_stage_again,flow/route_hold.tcl,$(BUILD_DIR)/5_2_route_repair.odb,5_3_route_hold)

$(STAMP_DIR)/final.sha: $(BUILD_DIR)/5_3_route_hold.odb flow-stamp-force
	$(call write_stamp,flow/final.tcl flow/route_common.tcl flow/route_check.tcl flow/run_again.sh $(FLOW_COMMON) $(SDC_FILES) $(RCX_RULES) $(BUILD_DIR)/5_3_route_hold.odb,$(NUM_THREADS))

$(BUILD_DIR)/6_final.odb: $(STAMP_DIR)/final.sha
	$(call run_stage_again,flow/final.tcl,$(BUILD_DIR)/5_3_route_hold.odb,6_final)

$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v: $(BUILD_DIR)/6_final.odb

# The platform's layer file finds its LEFs relative to the DEF, and a DEF in
# another folder then loses its vias with a warning only, so the streaming
# script names every LEF by absolute path.
# The DEF is written by the final stage, so the GDS follows the database:
# make does not look at the DEF's date again once the stage has run.
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb flow/stream.py
	$(PYTHON_EXE) flow/stream.py --def $(BUILD_DIR)/6_final.def --lyt $(PLATFORM_DIR)/sky130hd.lyt \
	    --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF) \
	    --gds $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_DIR)/gds/$(SRAM_NAME).gds \
	    --work $(BUILD_DIR)/gds --out $@ > $(LOG_DIR)/6_gds.log 2>&1 || { tail -20 $(LOG_DIR)/6_gds.log; exit 1; }

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: synth floorplan global_place place cts global_route route route_repair route_hold final gds feed-points ci-flow ci-checks check-clock scan-sim

synth:        $(BUILD_DIR)/1_synth.v
floorplan:    $(BUILD_DIR)/2_floorplan.odb
global_place: $(BUILD_DIR)/3_1_place_gp.odb
place:        $(BUILD_DIR)/3_place.odb
cts:          $(BUILD_DIR)/4_cts.odb
global_route: $(BUILD_DIR)/5_1_grt.odb
route:        $(BUILD_DIR)/5_route.odb
route_repair: $(BUILD_DIR)/5_2_route_repair.odb
route_hold:   $(BUILD_DIR)/5_3_route_hold.odb
final:        $(BUILD_DIR)/6_final.odb
gds:          $(BUILD_DIR)/6_final.gds

# ------------------------------------------------------------------------------
# Static-drop feed points
# ------------------------------------------------------------------------------

# Sign-off compares the committed feed points with these, which follow from
# the frozen outline and the grid.
feed-points: $(BUILD_DIR)/feed_points.toml

$(BUILD_DIR)/feed_points.toml: $(BUILD_DIR)/2_floorplan.odb scripts/feed_points.tcl
	$(FLOW_ENV) INPUT=$< OUTPUT=$@ $(OPENROAD) scripts/feed_points.tcl > $(LOG_DIR)/feed_points.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/feed_points.log; exit 1; }
	@grep "^feed_points:" $(LOG_DIR)/feed_points.log

# The same points at the west ends alone, for the drop of a block whose east
# edge abuts the memory controller (signoff/rmap_target_west.toml).
.PHONY: feed-points-west
feed-points-west: $(BUILD_DIR)/feed_points_west.toml

$(BUILD_DIR)/feed_points_west.toml: $(BUILD_DIR)/2_floorplan.odb scripts/feed_points.tcl
	@mkdir -p $(LOG_DIR)
	$(FLOW_ENV) FEED_ENDS=west INPUT=$< OUTPUT=$@ $(OPENROAD) scripts/feed_points.tcl > $(LOG_DIR)/feed_points_west.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/feed_points_west.log; exit 1; }
	@grep "^feed_points:" $(LOG_DIR)/feed_points_west.log

# ------------------------------------------------------------------------------
# Clock and scan checks
# ------------------------------------------------------------------------------

CLOCK_DB     ?= $(if $(wildcard $(BUILD_DIR)/6_final.odb),$(BUILD_DIR)/6_final.odb,$(BUILD_DIR)/4_cts.odb)
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_SPEF    ?=

# Each corner and mode runs in a session of its own, so that one corner's
# delays never mix with another's.
check-clock:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@test -f $(CLOCK_DB) || { echo "check_clock: FAIL no database $(CLOCK_DB)"; exit 1; }
	@status=0; pids=; for corner in $(CLOCK_CORNERS); do for mode in func shift; do \
	    $(FLOW_ENV) NUM_THREADS=2 INPUT=$(CLOCK_DB) CORNER=$$corner MODE=$$mode CLOCK_SPEF=$(CLOCK_SPEF) \
	        timeout 1800 $(OPENROAD) scripts/check_clock.tcl > $(LOG_DIR)/check_clock_$${corner}_$$mode.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^check_clock:" $(foreach corner,$(CLOCK_CORNERS),$(LOG_DIR)/check_clock_$(corner)_func.log $(LOG_DIR)/check_clock_$(corner)_shift.log); \
	exit $$status

SCAN_NETLIST ?= $(BUILD_DIR)/6_final.v

scan-sim:
	python3 scripts/scan_sim.py --netlist $(SCAN_NETLIST) --chains $(REPORT_DIR)/scan_chains.txt --work $(BUILD_DIR)/scan_sim

# CI stops at global placement, then holds the database to its constraints,
# macros and supplies in each mode.
ci-checks: $(BUILD_DIR)/3_1_place_gp.odb
	@mkdir -p $(LOG_DIR)
	$(FLOW_ENV) INPUT=$< MODE=func  SDC=$(SDC_FUNC)  $(OPENROAD) flow/ci_checks.tcl > $(LOG_DIR)/ci_checks_func.log 2>&1 \
	    || { tail -30 $(LOG_DIR)/ci_checks_func.log; exit 1; }
	$(FLOW_ENV) INPUT=$< MODE=shift SDC=$(SDC_SHIFT) $(OPENROAD) flow/ci_checks.tcl > $(LOG_DIR)/ci_checks_shift.log 2>&1 \
	    || { tail -30 $(LOG_DIR)/ci_checks_shift.log; exit 1; }
	@grep -h "^ci_checks:" $(LOG_DIR)/ci_checks_func.log $(LOG_DIR)/ci_checks_shift.log

ci-flow: ci-checks
