# ==============================================================================
# rmap_target_eco.toml : sign-off configuration of the ECO revision (draft)
# ==============================================================================

# The functional change of the Tanigawa-RMAP Specification, section 10: the
# base sources with eco/rtl.patch and eco/tb.patch applied under build/eco/src
# by 'make eco-sources', which also writes the design file. This draft holds
# the function checks only (bench, coverage, mutants); the netlist, the frozen
# start and the layout entries follow with the ECO script.

include = ["signoff/rmap_target.limits.toml"]
design  = "build/eco/design.json"
patience = 4

# ------------------------------------------------------------------------------
# Runs of the ECO revision
# ------------------------------------------------------------------------------

# The design's bench holds the twelve base runs, the most that a bench may
# have, with READ_RESERVE_ENABLE at its reset value of 1. The runs of the rule
# itself, of the two starvation cases of design review L5 and of the rule off
# run here on the same patched bench.
[[extra_bench]]
top       = "rmap_target_tb"
files     = ["model/rmap_model_pkg.sv", "build/eco/src/tb/rmap_bench_pkg.sv", "build/eco/src/tb/rmap_target_tb.sv"]
plusargs  = ["+test=reserve_rule", "+test=reserve_streams", "+test=reserve_held_off", "+test=reserve_off"]
timescale = "1ns/1ps"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The simulation model is the project's own, as in the base configuration.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains and the scan_mode gates on scan_out are stitched after global placement"
