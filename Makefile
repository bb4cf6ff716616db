# ==============================================================================
# Makefile : Tanigawa-RMAP build, test and sign-off
# ==============================================================================

DESIGN      ?= rmap_target
BUILD_DIR   ?= build/$(DESIGN)
NUM_THREADS ?= 8
SIGNOFF     ?= signoff
CONFIG      := signoff/$(DESIGN).toml

.PHONY: all test ci signoff-function signoff-early check-floorplan signoff check-utilization clean

all: place

include tb/bench.mk
include model/model.mk
include flow/flow.mk
include flow/views.mk
include eco/eco.mk
include scripts/docs.mk

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-early: ci-flow
	$(SIGNOFF) run $(CONFIG) --early $(BUILD_DIR)/3_1_place_gp.odb --out build/signoff/early

check-floorplan: ci-flow
	INPUT=$(BUILD_DIR)/3_1_place_gp.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(BUILD_DIR)/check_floorplan.log 2>&1 || { cat $(BUILD_DIR)/check_floorplan.log; exit 1; }
	grep "^check_floorplan:" $(BUILD_DIR)/check_floorplan.log

# The whole sign-off builds the GDS, runs the command and then the project's
# own checks, and reports a failure of any of them only after all have run.
# signoff-base is the base revision alone; signoff goes on to the ECO
# revision, laid out on the base's final database, with its own checks.
OWN_CHECKS := scan-sim xcheck-final check-clock check-utilization check-current check-current-faults

.PHONY: signoff-base
signoff-base: gds feed-points
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -D build=$(BUILD_DIR) --out build/signoff/full-$(notdir $(BUILD_DIR)) || status=1; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) \
	    CLOCK_SPEF=build/signoff/full-$(notdir $(BUILD_DIR))/parasitics/CORNER.spef || status=1; \
	exit $$status

signoff: gds feed-points
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory -k eco-signoff eco-checks || status=1; \
	exit $$status

# The release run of each revision: sign-off's release bars on the final
# database that make signoff built, with nothing open. Each has its own
# output folder, since a run empties its folder.
.PHONY: release release-base release-eco
release-base: gds
	$(SIGNOFF) run $(CONFIG) -D build=$(BUILD_DIR) --release --out build/signoff/release-$(notdir $(BUILD_DIR))

release-eco: eco
	$(SIGNOFF) run $(ECO_CONFIG) --release --out build/signoff/release-rmap_target_eco

release:
	@status=0; \
	$(MAKE) --no-print-directory release-base || status=1; \
	$(MAKE) --no-print-directory release-eco || status=1; \
	exit $$status

check-utilization: $(BUILD_DIR)/6_final.odb
	INPUT=$< openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(BUILD_DIR)/check_utilization.log 2>&1 || { cat $(BUILD_DIR)/check_utilization.log; exit 1; }
	grep "^check_floorplan:" $(BUILD_DIR)/check_utilization.log

# ------------------------------------------------------------------------------
# Current density of the supply grid
# ------------------------------------------------------------------------------

CURRENT_LEF   := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CURRENT_IR    ?= build/signoff/full-$(notdir $(BUILD_DIR))/ir
CURRENT_DEF   ?= $(BUILD_DIR)/6_final.def
CURRENT_CASES := $(sort $(dir $(wildcard tests/cases/current/*/expect)))

.PHONY: check-current check-current-faults
check-current:
	python3 scripts/check_current.py --ir $(CURRENT_IR) --def $(CURRENT_DEF) --tech-lef $(CURRENT_LEF) --lef $(SRAM_LEF)

# Each case must fail with the reason in its expect file, and the clean case
# must pass.
check-current-faults:
	@test -n "$(CURRENT_CASES)" || { echo "check_current_faults: FAIL no cases under tests/cases/current"; exit 1; }
	@status=0; for case in $(CURRENT_CASES); do \
	    expect=$$(cat $$case/expect); \
	    output=$$(python3 scripts/check_current.py --ir $$case --def tests/cases/current/grid.def --tech-lef $(CURRENT_LEF) 2>&1); \
	    code=$$?; \
	    if [ "$$expect" = PASS ]; then \
	        if [ $$code -eq 0 ] && echo "$$output" | grep -qx "check_current: PASS"; then \
	            echo "check_current_faults: $$case passes"; \
	        else \
	            echo "check_current_faults: FAIL $$case does not pass"; echo "$$output" | tail -5; status=1; \
	        fi; \
	    elif [ $$code -ne 0 ] && echo "$$output" | grep "^check_current: FAIL" | grep -qF "$$expect"; then \
	        echo "check_current_faults: $$case fails: $$expect"; \
	    else \
	        echo "check_current_faults: FAIL $$case does not fail with: $$expect"; echo "$$output" | tail -5; status=1; \
	    fi; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

test ci: signoff-function signoff-early check-floorplan check-current-faults views-check-faults

clean:
	rm -rf $(BUILD_DIR) build/bench build/signoff

# ------------------------------------------------------------------------------
# Four-state check of the synthesized netlist
# ------------------------------------------------------------------------------

CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
               $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

# xcheck reads the synthesized netlist, xcheck-final the routed one.
define run_xcheck
	mkdir -p build/xcheck/$(2)
	iverilog -g2012 -o build/xcheck/$(2)/sim -s rmap_xcheck_tb -DFUNCTIONAL -DUNIT_DELAY= \
	  $(1) tests/xcheck/rmap_xcheck_tb.sv \
	  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $(CELL_MODELS)
	vvp -n build/xcheck/$(2)/sim | tee build/xcheck/$(2)/sim.log
	grep -q '^XCHECK PASS' build/xcheck/$(2)/sim.log
endef

.PHONY: xcheck xcheck-final
xcheck: $(BUILD_DIR)/1_synth.v
	$(call run_xcheck,$<,synth)

xcheck-final: $(BUILD_DIR)/6_final.v
	$(call run_xcheck,$<,final)
