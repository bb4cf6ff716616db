# ==============================================================================
# eco.mk : sources and bench of the functional change (ECO) revision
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
