# ==============================================================================
# rmap_target_west.toml : base revision fed from the west ends only
# ==============================================================================

# The base configuration with the feed points at the west ends of the met5
# straps alone. The east edge abuts the memory controller, which may feed the
# block nothing, so this drop is the one that the grid is sized for.

include = ["signoff/rmap_target.limits.toml", "signoff/rmap_target_west.feeds.toml"]
design  = "design.json"
patience = 4

# The build folder of the flow; make passes its own.
[vars]
build = "build/rmap_target"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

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
# Macros
# ------------------------------------------------------------------------------

# The run-time LEF copy adds antenna gate area to the input pins, which the
# shipped view leaves out. The simulation model is the project's own, since
# the kit's prints a line for every access.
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

# The feed points are generated from the floorplan database by
# scripts/feed_points.tcl (make feed-points-west) and must equal the ones of
# the present build.
[[rebuilt]]
committed = "signoff/rmap_target_west.feeds.toml"
built     = "$build/feed_points_west.toml"
