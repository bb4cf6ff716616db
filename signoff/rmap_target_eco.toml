# ==============================================================================
# rmap_target_eco.toml : sign-off configuration of the ECO revision
# ==============================================================================

# The functional change of the Tanigawa-RMAP Specification, section 10: the
# base sources with eco/rtl.patch and eco/tb.patch applied under build/eco/src
# by 'make eco-sources', which also writes the design file. The layout is the
# base revision's routed database with the new logic patched in by 'make eco'.

include = ["signoff/rmap_target.limits.toml", "signoff/rmap_target.feeds.toml"]
design  = "build/eco/design.json"
patience = 4

# The ECO's build folder, and the base build folder that it starts from.
[vars]
build = "build/rmap_target_eco"
base  = "build/rmap_target"

# The reference netlist is the patched RTL synthesized whole (make eco-synth).
[files]
synth = "build/eco/synth/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

[frozen]
start  = "$base/6_final.odb"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["cfg_read_reserve$_DFFE_PN1P_", "u_pages.gen_list*.gen_reserve.reserve_armed$_DFF_PN0_"]
reason = "the two registers of the read-ahead reserve are new sinks on existing clk leaves (Tanigawa-RMAP Specification, section 10.1); every other cell of the base keeps its place and the tree its cells"

# Cells added, moved or removed, with the new flops.
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved + cells_removed"
max    = 250

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rmap_target_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rmap_target_shift.sdc"]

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

# The run-time LEF copy of the base build, with antenna gate area on the input
# pins, is copied into the ECO's build folder. The simulation model is the
# project's own, as in the base configuration.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "$build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name   = ["u_pages.u_*_sram_*.u_macro/addr0*", "u_pages.u_*_sram_*.u_macro/addr1*", "u_pages.u_*_sram_*.u_macro/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, which no cell meets at ss; they are held to the SDC's maximum transition"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains and the scan_mode gates on scan_out are stitched after global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]"]
reason = "every burst starts on a 16-byte beat, so the four low address bits are 0 (Tanigawa-RMAP Interface Specification, section 4.2)"

[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are word-aligned and apb_addr[1:0] is ignored (Tanigawa-RMAP Interface Specification, section 7.1)"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Synthesis merges the core-reset state register with the axi_rready flop,
# so the core-reset state synchronizer is reached from axi_rready.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_apb.acknowledge", "irq_pending", "axi_rready"]
reason = "APB request into clk, acknowledge, interrupt request and core-reset state into pclk, each through a two-flop synchronizer (Tanigawa-RMAP Specification, section 6.3)"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage_first", "u_core_reset.stage_second"]
modes  = ["func"]
reason = "asserted asynchronously and released through the core reset synchronizer (Tanigawa-RMAP Specification, section 6.2)"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.stage_first", "u_apb_reset.stage_second"]
modes  = ["func"]
reason = "asserted asynchronously and released through the APB reset synchronizer (Tanigawa-RMAP Specification, section 6.2)"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.held_write", "u_apb.held_address", "u_apb.held_wdata"]
to     = ["reg_write", "reg_address", "reg_wdata"]
reason = "loaded only while the request is low and held while it is high, and taken in clk after the synchronized request (Tanigawa-RMAP Specification, section 6.3)"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.held_rdata"]
to     = ["apb_rdata"]
reason = "loaded only while the acknowledge is low, and taken in pclk after the synchronized acknowledge (Tanigawa-RMAP Specification, section 6.3)"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The ECO keeps the base floorplan, so the feed points are those of the base
# build.
[[rebuilt]]
committed = "signoff/rmap_target.feeds.toml"
built     = "$base/feed_points.toml"
