# ==============================================================================
# eco.mk : sources, bench and layout of the ECO revision
# ==============================================================================

# The base revision's rtl/ and tb/ stay as they are. The ECO revision is the
# base with eco/rtl.patch and eco/tb.patch applied to copies under
# build/eco/src, and its design file build/eco/design.json is design.json with
# the RTL and bench paths moved there. Its sign-off configuration is
# signoff/rmap_target_eco.toml, whose [[extra_bench]] lists the runs that the
# ECO revision adds to the base runs.

ECO_DIR        := build/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_STAMP      := $(ECO_DIR)/src.stamp
ECO_DESIGN     := $(ECO_DIR)/design.json
ECO_CONFIG     := signoff/rmap_target_eco.toml
ECO_PATCHES    := eco/rtl.patch eco/tb.patch
ECO_BENCH_DIR  := $(ECO_DIR)/bench
ECO_THREADS    := 3
ECO_RTL        := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(BENCH_RTL))
ECO_SOURCES    := $(patsubst tb/%,$(ECO_SRC)/tb/%,$(BENCH_SOURCES))
ECO_BINARY     := $(ECO_BENCH_DIR)/V$(BENCH_TOP)

.PHONY: eco-sources eco-bench eco-signoff-function eco-synth

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# design.json with the files under rtl/ and tb/ taken from the patched copies
define ECO_DESIGN_PY
import json, sys
design = json.load(open("design.json"))
moved = lambda names: [sys.argv[1] + "/" + name if name.startswith(("rtl/", "tb/")) else name for name in names]
design["files"] = moved(design["files"])
design["bench"]["files"] = moved(design["bench"]["files"])
json.dump(design, open(sys.argv[2], "w"), indent=2)
endef
export ECO_DESIGN_PY

# A patch that does not apply exactly (no fuzz) stops the build.
$(ECO_STAMP): $(ECO_PATCHES) $(wildcard rtl/*) $(wildcard tb/*.sv) $(wildcard tb/models/*) design.json eco/eco.mk
	rm -rf $(ECO_SRC) $(ECO_STAMP)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for p in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC) --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$p \
	    || { echo "eco.mk: $$p does not apply to the base sources"; exit 1; }; \
	done
	python3 -c "$$ECO_DESIGN_PY" $(ECO_SRC) $(ECO_DESIGN)
	touch $@

eco-sources: $(ECO_STAMP)

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

$(ECO_BINARY): $(ECO_STAMP) $(BENCH_MODELS) $(filter-out tb/%,$(BENCH_SOURCES))
	@test -f "$(word 2,$(BENCH_CELLS))" || { echo "eco.mk: kit cell models not found under PDK_ROOT"; exit 1; }
	mkdir -p $(ECO_BENCH_DIR)
	verilator --binary --timing -j $(ECO_THREADS) --build-jobs $(ECO_THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -DFUNCTIONAL -DUNIT_DELAY=#1 --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -Mdir $(ECO_BENCH_DIR) -o V$(BENCH_TOP) \
	  $(BENCH_CELLS) $(ECO_RTL) $(BENCH_MODELS) $(ECO_SOURCES) > $(ECO_BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(ECO_BENCH_DIR)/build.log; exit 1; }

# Every base run with the rule at its reset value, then the runs that the ECO
# revision adds, each judged as bench.mk judges a run.
eco-bench: $(ECO_BINARY)
	@$(call BENCH_JSON,"\n".join(d["bench"]["plusargs"])) > $(ECO_BENCH_DIR)/runs.txt
	@python3 -c 'import tomllib; c = tomllib.load(open("$(ECO_CONFIG)", "rb")); print("\n".join(a for b in c.get("extra_bench", []) for a in b["plusargs"]))' >> $(ECO_BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(ECO_BENCH_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout 300 $(ECO_BINARY) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -vE '^(- |FIGURE )' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    printf '%-32s pass  %6.1f s\n' "$$name" "$$seconds"; \
	  else \
	    printf '%-32s FAIL  %6.1f s\n' "$$name" "$$seconds"; \
	    grep -m 1 -A 6 'BENCH FAIL' $$log || tail -n 5 $$log; \
	    failed=1; \
	  fi; \
	  grep '^FIGURE\|^read-ahead reserve:' $$log | sed 's/^/    /'; \
	done < $(ECO_BENCH_DIR)/runs.txt; \
	exit $$failed

# ------------------------------------------------------------------------------
# Sign-off of the function checks
# ------------------------------------------------------------------------------

eco-signoff-function: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) -j $(ECO_THREADS) --only bench,coverage,mutants --out build/signoff/eco-fn

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The project's synthesis script on the patched sources, in a build folder of
# its own, for the cell and flop counts against the base netlist.
eco-synth: eco-sources
	$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO_DIR)/synth NUM_THREADS=$(ECO_THREADS) RTL_FILES="$(ECO_RTL)"

# ------------------------------------------------------------------------------
# Layout of the ECO revision
# ------------------------------------------------------------------------------

# The ECO starts from the base revision's routed database and its chain
# report. The new logic (eco/rmap_read_reserve.sv) is synthesized alone,
# eco/eco_patch.py finds the points of the base netlist that it joins, and
# eco/eco_layout.tcl adds, places and routes it with every other cell locked.
# ECO_BASE may name another base build folder, and ECO_BASE_CHAINS that
# folder's chain report.
ECO_BASE        ?= $(BUILD_DIR)
ECO_BASE_CHAINS ?= $(ECO_BASE)/reports/scan_chains.txt
ECO_BUILD       := build/rmap_target_eco
ECO_LOGIC       := $(ECO_DIR)/logic
ECO_SRAM_LEF    := $(ECO_BUILD)/macros/$(SRAM_NAME).lef
ECO_SRAM_LIB    := $(ECO_BUILD)/macros/$(SRAM_NAME)_TT_1p8V_25C.lib
ECO_NUM_THREADS ?= 4

ECO_FLOW_ENV := DESIGN=$(DESIGN) NUM_THREADS=$(ECO_NUM_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
                LIB_SLOW=$(LIB_SLOW) LIB_TYPICAL=$(LIB_TYPICAL) LIB_FAST=$(LIB_FAST) \
                SRAM_LEF=$(ECO_SRAM_LEF) SRAM_LIB=$(ECO_SRAM_LIB) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
                REPORT_DIR=$(ECO_BUILD)/reports BUILD_DIR=$(ECO_BUILD)

.PHONY: eco eco-logic eco-layout eco-final eco-gds eco-signoff

# run-time copies of the base's SRAM views
$(ECO_SRAM_LEF) $(ECO_SRAM_LIB) &: $(ECO_BASE)/6_final.odb
	mkdir -p $(ECO_BUILD)/macros
	cp $(ECO_BASE)/macros/$(SRAM_NAME).lef $(ECO_BASE)/macros/$(SRAM_NAME)_TT_1p8V_25C.lib $(ECO_BUILD)/macros/

# A generated file that comes out the same keeps its date, so that a new
# patch stamp does not route the ECO again.
define keep_if_same
	@if cmp -s $(1).tmp $(1); then rm -f $(1).tmp; else mv -f $(1).tmp $(1); fi
endef

# The new logic alone, mapped by the flow's synthesis script.
$(ECO_LOGIC)/read_reserve.v: eco/rmap_read_reserve.sv flow/synth.tcl $(ECO_STAMP) $(ECO_SRAM_LIB)
	mkdir -p $(ECO_LOGIC)/reports
	DESIGN=rmap_read_reserve NUM_THREADS=$(ECO_THREADS) LIB_SLOW=$(LIB_SLOW) SRAM_LIB=$(ECO_SRAM_LIB) \
	    REPORT_DIR=$(ECO_LOGIC)/reports RTL_FILES="$(ECO_SRC)/rtl/rmap_pkg.sv eco/rmap_read_reserve.sv" \
	    WINDOW_DEPTH= CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) WORK_DIR=$(ECO_LOGIC) OUTPUT=$@.tmp \
	    yosys -c flow/synth.tcl > $(ECO_LOGIC)/synth.log 2>&1 || { tail -20 $(ECO_LOGIC)/synth.log; exit 1; }
	$(call keep_if_same,$@)

eco-logic: $(ECO_LOGIC)/read_reserve.v

# edit list: base points and new cells
$(ECO_BUILD)/eco_edits.tcl: $(ECO_LOGIC)/read_reserve.v $(ECO_BASE)/6_final.odb eco/eco_patch.py
	mkdir -p $(ECO_BUILD)/logs
	python3 eco/eco_patch.py --base $(ECO_BASE)/6_final.v --logic $< --liberty $(LIB_SLOW) --out $@.tmp \
	    > $(ECO_BUILD)/logs/eco_patch.log || { cat $(ECO_BUILD)/logs/eco_patch.log; exit 1; }
	@cat $(ECO_BUILD)/logs/eco_patch.log
	$(call keep_if_same,$@)

# placement and incremental routing; the base's final extraction gives the
# clock arrival at each leaf, from which the new registers take theirs
ECO_BASE_SPEFS := $(foreach corner,slow typical fast,$(ECO_BASE)/6_final_$(corner).spef)
$(ECO_BASE_SPEFS): $(ECO_BASE)/6_final.odb

$(ECO_BUILD)/5_route.odb: $(ECO_BUILD)/eco_edits.tcl eco/eco_layout.tcl $(ECO_SRAM_LEF) $(ECO_SRAM_LIB) $(ECO_BASE_CHAINS) \
                          $(ECO_BASE_SPEFS) $(FLOW_COMMON) flow/route_settings.tcl flow/route_common.tcl flow/route_check.tcl flow/run_again.sh $(SDC_FILES)
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	sh flow/run_again.sh $@ $(ECO_BUILD)/logs/eco_layout.log env $(ECO_FLOW_ENV) INPUT=$(ECO_BASE)/6_final.odb OUTPUT=$@ EDITS=$< \
	    CHAINS=$(ECO_BASE_CHAINS) CHAINS_OUT=$(ECO_BUILD)/reports/scan_chains.txt $(OPENROAD) eco/eco_layout.tcl
	@grep '^eco_layout:' $(ECO_BUILD)/logs/eco_layout.log | grep -v ' from its mean'

# fill and views, by the base's final stage
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/5_route.odb flow/final.tcl flow/route_common.tcl flow/route_check.tcl
	$(ECO_FLOW_ENV) INPUT=$< OUTPUT=$@ $(OPENROAD) flow/final.tcl > $(ECO_BUILD)/logs/6_final.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/6_final.log; exit 1; }

$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v: $(ECO_BUILD)/6_final.odb

# views.mk names the ECO's GDS as a target of a recursive make of the whole
# flow, so the layout is streamed here by a phony target, when the GDS is
# older than the database.
ECO_GDS := $(ECO_BUILD)/6_final.gds

eco-gds: $(ECO_BUILD)/6_final.odb flow/stream.py
	@if [ ! $(ECO_GDS) -nt $(ECO_BUILD)/6_final.odb ] || [ ! $(ECO_GDS) -nt flow/stream.py ]; then \
	  $(PYTHON_EXE) flow/stream.py --def $(ECO_BUILD)/6_final.def --lyt $(PLATFORM_DIR)/sky130hd.lyt \
	    --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(ECO_SRAM_LEF) \
	    --gds $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_DIR)/gds/$(SRAM_NAME).gds \
	    --work $(ECO_BUILD)/gds --out $(ECO_GDS) > $(ECO_BUILD)/logs/6_gds.log 2>&1 \
	    || { rm -f $(ECO_GDS); tail -20 $(ECO_BUILD)/logs/6_gds.log; exit 1; }; \
	fi

eco-layout: $(ECO_BUILD)/5_route.odb
eco-final:  $(ECO_BUILD)/6_final.odb

# The resynthesized patched RTL is the sign-off's reference netlist.
eco: eco-synth eco-gds

# The whole sign-off run of the ECO revision, with the frozen layout compared
# against the base's final database. Its folder follows the build folder, and
# eco-check-clock reads its parasitics.
ECO_SIGNOFF_OUT ?= build/signoff/full-$(notdir $(ECO_BUILD))

eco-signoff: eco
	$(SIGNOFF) run $(ECO_CONFIG) -D build=$(ECO_BUILD) -D base=$(ECO_BASE) --out $(ECO_SIGNOFF_OUT)

# ------------------------------------------------------------------------------
# Checks of the ECO layout
# ------------------------------------------------------------------------------

ECO_FAULTS := $(ECO_BUILD)/faults

.PHONY: eco-compare eco-scan-sim eco-check-faults eco-check-clock eco-xcheck eco-check-utilization eco-checks

# cells added or moved, clock tree, the new flops' leaves and the wires
eco-compare: $(ECO_BUILD)/6_final.odb
	python3 scripts/eco_compare.py --base-def $(ECO_BASE)/6_final.def --base-netlist $(ECO_BASE)/6_final.v \
	    --eco-def $(ECO_BUILD)/6_final.def --eco-netlist $(ECO_BUILD)/6_final.v --limit 250 --flops 2

# shift through every chain, the new flops included
eco-scan-sim: $(ECO_BUILD)/6_final.odb
	python3 scripts/scan_sim.py --netlist $(ECO_BUILD)/6_final.v --chains $(ECO_BUILD)/reports/scan_chains.txt \
	    --work $(ECO_BUILD)/scan_sim

# Each check runs on damaged copies of the views and must fail on each, for
# the reason named.
define expect_failure
	@if $(1) > $(ECO_FAULTS)/$(2).log 2>&1; then echo "eco-check-faults: $(2) passed a damaged input"; exit 1; fi
	@grep -q '$(3)' $(ECO_FAULTS)/$(2).log || { tail -5 $(ECO_FAULTS)/$(2).log; echo "eco-check-faults: $(2) failed for another reason"; exit 1; }
	@echo "eco-check-faults: $(2) fails as it should: $$(grep -m 1 '$(3)' $(ECO_FAULTS)/$(2).log)"
endef

ECO_COMPARE_BASE := python3 scripts/eco_compare.py --base-def $(ECO_BASE)/6_final.def --base-netlist $(ECO_BASE)/6_final.v

eco-check-faults: $(ECO_BUILD)/6_final.odb
	python3 scripts/eco_faults.py --def $(ECO_BUILD)/6_final.def --netlist $(ECO_BUILD)/6_final.v --out $(ECO_FAULTS)
	$(call expect_failure,$(ECO_COMPARE_BASE) --eco-def $(ECO_FAULTS)/moved.def --eco-netlist $(ECO_BUILD)/6_final.v,moved_cells,over the limit)
	$(call expect_failure,$(ECO_COMPARE_BASE) --eco-def $(ECO_FAULTS)/moved_wire.def --eco-netlist $(ECO_BUILD)/6_final.v,moved_wire,wire of clock net clk_root_net differs)
	$(call expect_failure,$(ECO_COMPARE_BASE) --eco-def $(ECO_FAULTS)/moved_signal.def --eco-netlist $(ECO_BUILD)/6_final.v,moved_signal,wire of net _[0-9]*_ differs)
	$(call expect_failure,$(ECO_COMPARE_BASE) --eco-def $(ECO_BUILD)/6_final.def --eco-netlist $(ECO_FAULTS)/stray_clock.v,stray_clock,no clock net of the base)
	$(call expect_failure,$(ECO_COMPARE_BASE) --eco-def $(ECO_BUILD)/6_final.def --eco-netlist $(ECO_FAULTS)/other_leaf.v,other_leaf,lost)
	$(call expect_failure,python3 scripts/scan_sim.py --netlist $(ECO_FAULTS)/unstitched.v --chains $(ECO_BUILD)/reports/scan_chains.txt --work $(ECO_FAULTS)/scan_unstitched,unstitched_flop,chains lost bits)
	$(call expect_failure,python3 scripts/scan_sim.py --netlist $(ECO_BUILD)/6_final.v --chains $(ECO_BASE_CHAINS) --work $(ECO_FAULTS)/scan_base_chains,base_chain_report,the chains hold)

# The project's clock check on the ECO layout, with the ECO sign-off run's
# parasitics: the new registers take late leaves (eco/eco_layout.tcl), so
# the insertion limit is read on this revision too.
eco-check-clock: $(ECO_BUILD)/6_final.odb
	$(MAKE) --no-print-directory check-clock BUILD_DIR=$(ECO_BUILD) \
	    CLOCK_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/CORNER.spef

# four-state simulation of the routed netlist
eco-xcheck: $(ECO_BUILD)/6_final.odb
	$(call run_xcheck,$(ECO_BUILD)/6_final.v,eco-$(notdir $(ECO_BUILD)))

# floorplan and utilization targets on the final database
eco-check-utilization: $(ECO_BUILD)/6_final.odb
	INPUT=$< openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(ECO_BUILD)/logs/check_utilization.log 2>&1 || { cat $(ECO_BUILD)/logs/check_utilization.log; exit 1; }
	grep "^check_floorplan:" $(ECO_BUILD)/logs/check_utilization.log

eco-checks: eco-compare eco-scan-sim eco-check-faults eco-xcheck eco-check-utilization eco-check-clock
