# Tanigawa-RMAP

Tanigawa-RMAP is the RMAP target of a spacecraft mass-memory controller. It
takes RMAP read and write commands from four SpaceFibre virtual-channel ports,
checks and authorizes them, orders them in a 12-entry transaction window,
moves their data to and from the memory controller over one AXI4 manager
(128-bit data, 40-bit address), and returns the replies in order on each port.
Control is a 32-bit APB slave on its own 25 MHz clock. The block is one flat
level in sky130 (sky130_fd_sc_hd) at 75 MHz with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, built by the project's own Yosys and
OpenROAD Tcl flow under make.

![Routed design](runs/img/28_routed.png)

The picture shows the routed base design of run 28: the staging SRAM row in
the north, the read-ahead row in the south, and the logic in the central
region between them, with the SpaceFibre pins on the west edge and the AXI4
pins on the east edge. The grey lines are the met5 supply straps.

## Releases

| Release | Commit that rebuilds it | Contents | Status |
|---|---|---|---|
| 1.0 | fa8af5d | base revision (run 28) and ECO revision (run 29) | both signed off; `make signoff` from a clean checkout (run 30) |
| 1.1 | not released | designed power grid with edge supply pins, tree on direct paths with trunks kept through every round, ECO that keeps every unchanged wire, repaired reply sequencer and transmit funnel, complete views | both revisions of the present RTL (08b4028, flow of 5e03825) pass their whole sign-off runs, every own check and `signoff run --release` (runs 50 and 51, at 4822e38 and 92acbc3); `make signoff` from a clean checkout with an empty build folder (run 52) has not ended, and the release note is not written (Open items) |

To rebuild release 1.0, check out fa8af5d and run `make signoff` there. Its
figures are the ones in the tables below.

**Main: not signed off.** Main holds the work toward release 1.1: a new
power grid (Tanigawa-RMAP Floorplan, section 5), a new clock tree (section
6.1), an ECO that keeps every unchanged wire, and a repair of the reply
sequencer and the transmit funnel (Tanigawa-RMAP Specification, sections
3.4 and 5.4). The RTL last changed at commit 08b4028, where the header fetch
of a head whose write response was just taken goes ahead of the other ports,
and a first-class acknowledgment may start in the cycle after another start.
The bench passes every run on it, and sign-off's function checks pass on
both revisions. Run 50 laid out the base of this RTL from an empty build
folder with the flow of 5e03825, which also pads the south clock tree at the
tree stage, and its whole sign-off run ends in `SIGNOFF PASS rmap_target:
30 passed` with every own check passing. The ECO revision laid on it (run
51) ends its whole sign-off run in `SIGNOFF PASS rmap_target_eco: 31
passed`, and its own checks pass, the clock check at every corner and mode
included, and `signoff run --release` passes on both. Both are built
from the commits that main holds, so 4822e38 and later rebuild them. The
release build (run 52) has not ended, and the table of open items gives
where it stands. Layouts of earlier RTL are superseded:
run 48 (RTL of 40ad60b) passed its whole sign-off and missed clock skew at
ss (0.801 ns against 0.7 ns), and before the repair the base of run 34 was
signed off at d214069 and rebuilt from an empty build folder at c6a025d
(run 39). The ECO's layout scripts and patches are those that main's `make
signoff` runs, and none is set aside. signoff/pending and the table of open
items at the end give each open item with its figure.

**Release 1.0: both revisions signed off.** Run 28 (the RTL of run
15, flow at commit be684c9) went through `make signoff` from the cached
repair round: the hold round with its second clock pass, the final stage,
the GDS and the whole sign-off run, which ends in `SIGNOFF PASS
rmap_target: 31 passed` (setup +0.095 ns at ss, hold +0.031 ns at worst, no
antenna net, DRC and LVS clean), and every own check passed in the same
make: the scan shift simulation, the four-state check of the routed
netlist, the clock check at every corner and mode (latest sink 3.790 ns at
ss against 3.8 ns, skew 0.478 ns) and the floorplan and utilization check.
The functional change (ECO) revision of run 29 (ECO script at commit
9b731c1, laid on run 28's final database with 70 cells added and none
moved) ends its sign-off run in `SIGNOFF PASS rmap_target_eco: 32 passed`
(setup +0.046 ns at ss), and its own checks pass. `signoff run --release`
ends in `SIGNOFF PASS` on both configurations (`make release-base`'s
command at c935440: 31 passed; `make release-eco`'s at 9b731c1: 32
passed), and again at c6012b5, the commit of run 30's record, in the
project's build folder (31 and 32 passed).

Run 30 is `make signoff` from a clean checkout at commit 792b825, in a
clone whose build folder began empty at 0663398: make found every base
stage up to date (its final database has run 28's SHA-256), ran the base
sign-off run (`SIGNOFF PASS rmap_target: 30 passed; not applicable: lock,
frozen, levels, faults`) and every own check, laid the ECO anew with the
script of 9b731c1 (its final DEF and netlist equal run 29's byte for byte)
and ran its sign-off run (`SIGNOFF PASS rmap_target_eco: 31 passed; not
applicable: lock, levels, faults`) and every ECO check, and ended with
status 0; `make views views-eco` then wrote PASS 11 views for each
revision. The lock is compared only inside the project's workspace, so it
is not applicable in the clone; it passed in runs 28 and 29. Commits after
fa8af5d change the flow and the checks; they do not rebuild release 1.0.

## Targets and results of release 1.0

Each figure names the run (runs/) and the commit that made it. Figures of
run 28 come from the whole sign-off run and the own checks in `make
signoff` on its GDS (flow at be684c9), with parasitics extracted by
sign-off, unless the row says otherwise; those of run 29 come from `make
eco`, `make eco-signoff` and `make eco-checks` at 9b731c1 on run 28's final
database.

### Base revision

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Core clock setup at ss_100C_1v60, func | WNS >= 0 at 13.333 ns | +0.095 ns at ss, `u_window.state[10]` to the enable of `u_window.gen_entry[9].u_payload_gate.u_gate`; tt +3.42 ns, ff +4.29 ns; shift met at every corner (run 26: +0.134 ns) | 28, be684c9 |
| Hold, func and shift | WNS >= 0 | +0.031 ns at worst (ff, from the port `sf2_tx_ready`), +0.098 ns at tt, +0.340 ns at ss, after the hold round's buffers (run 26: +0.028 ns) | 28, be684c9 |
| Clock insertion delay at ss | <= 3.8 ns | 3.790 ns at `u_window.entry_pages[98]`, on sign-off's parasitics, met by 10 ps; tt 2.125 ns, ff 1.393 ns (run 26: 3.837 ns) | 28, be684c9 |
| Clock skew at ss, tt, ff | <= 0.7 ns, SRAM clock pins included | 0.478 ns at ss, 0.287 ns at tt, 0.181 ns at ff by the rising edge on sign-off's parasitics, met (run 26: 0.525 ns at ss) | 28, be684c9 |
| Clock-pin slew at tt | <= 150 ps | 124 ps at worst (`range_base[243]`), met (run 14: 451 ps, 600 pins over) | 28, be684c9 |
| Global route overflow | 0 | 0 | 18, 9a5a1d8 |
| Detailed route | no violation | none after the router (65 min at 8 threads, run 20, on run 18's global routes), the repair round (81 min, run 24) and the hold round (34 min); sign-off's routing check passes, and no connected net is left without a wire | 28, be684c9 |
| Static IR drop per rail | <= 3% | 0.44% (7.8 mV), fed at both ends of every met5 strap | 28, be684c9 |
| Utilization after routing | at most 70% (floorplan check) | 51.8% of the core in cells, taps and SRAMs | 28, be684c9 |
| Power, bench workload at tt | | 171.3 mW (an estimate: SRAM power from the typical Liberty and 8 mW each) | 28, be684c9 |
| Antennas | none | none (run 18: 3 nets into SRAM input pins) | 28, be684c9 |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | met at every corner (run 14: 10 slew pins and 132.8 fF at a read data pin) | 28, be684c9 |
| LVS | clean | clean | 28, be684c9 |
| DRC | clean | clean (3,264 s) | 28, be684c9 |
| Signals on met1 to met4, met5 power only | | routed on met1 to met4, met5 carries the straps only | 28, be684c9 |
| Scan chains | 8, 7 on clk and 1 on pclk | 1,990 or 1,991 flops on each clk chain and 86 on pclk, each chain crossing each SRAM row once, long hops buffered; the shift simulation of the final netlist loses no bit (14,019 flops) | 28, be684c9 |
| Starting utilization | 46% | 46% (core from cell and SRAM area) | 05, c5bfb9f |
| Outline | 3:2, long edges north and south | die 3,089.36 x 2,061.76 um, frozen, and within the locked area and aspect ratio | 05, c5bfb9f |
| Standard cells | 38,000 estimated, 76,000 planned (specification, section 3.1) | 76,266 at WINDOW_DEPTH 12; 76,336 with the admission change | 01, c5bfb9f; 15, c5d7a8c |
| Receive rate, lowest port, 1 KB writes | >= 950 words per 1,000 cycles | 982 | bench workload, c13f9a8 |
| Transmit rate, lowest port, 1 KB reads | >= 950 words per 1,000 cycles | 985 | bench workload, c13f9a8 |
| Acknowledgment latency | <= 6 cycles | 4 in the workload (largest over all runs: 5) | bench, c13f9a8 |
| Bench coverage | >= 90% lines and branches | 99.86% lines, 99.55% branches | sign-off coverage, c13f9a8 |
| Mutants caught | >= 85% of 30, >= 70% of 20 in control | 27 of 30, 19 of 20 (20 of 20 with the admission change) | sign-off mutants, c13f9a8; 15, c5d7a8c |

### ECO revision

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Bench, coverage, mutants on the patched RTL | as the base | 16 of 16 bench items, 99.86% lines, 99.55% branches, 27 of 30 and 19 of 20 mutants (sign-off's function checks in run 29's whole run; 99.73%, 99.09% and 20 of 20 at 3654f25) | 29, 9b731c1 |
| Cells added or moved | <= 250 | 70 added by sign-off's count, 71 by the project's comparison (with one antenna diode), none moved, removed or resized, on run 28's final database; sign-off's frozen check and eco_cells goal pass | 29, 9b731c1 |
| Clock tree | unchanged, new flops on existing leaves | 3,648 clock nets in base and ECO, no frozen clock_tree change; each new flop on the latest existing leaf within 100 um (`clk_tree_0_3_0_1`, `clk_tree_0_3_5_2`); latest sink 3.792 ns and skew 0.480 ns at ss (tt 2.126 ns, ff 1.393 ns) by the project's clock check on the ECO sign-off run's parasitics, now `make eco-check-clock` in `make eco-checks` (added after run 29's checks, and run alone on its layout) | 29, 9b731c1 |
| Scan chains | new flops in existing chains | both new flops in chain 1; the shift simulation of the ECO netlist loses no bit (14,021 flops), and each of the five fault checks fails on its damaged input | 29, 9b731c1 |
| Equivalence, frozen placement, antenna, crossings, clocks, IR | pass | pass | 29, 9b731c1 |
| Setup and hold | as the base | setup +0.046 ns at ss, `u_window.state[10]` to the new register `read_ahead_reserve` (with the nearest leaf, as at c441650: -0.019 ns); hold +0.031 ns at worst (ff) | 29, 9b731c1 |
| Electrical | as the base | met at every corner | 29, 9b731c1 |
| Routing, DRC, LVS | pass | pass (DRC 2,026 s); the whole run ends `SIGNOFF PASS rmap_target_eco: 32 passed; not applicable: levels, faults`, its record check within the limits of runs/signoff.csv | 29, 9b731c1 |

The whole sign-off run of run 28 ran inside `make signoff` on the GDS of
the make chain at be684c9 (DRC 3,264 s), passed all 31 checks that apply,
record included (against runs/signoff.csv), and ended in `SIGNOFF PASS
rmap_target`; the own checks that followed in the same make (scan shift
simulation, four-state check of the final netlist, clock check at every
corner and mode, floorplan and utilization check) all passed. Run 28 gives
the tool's lines. Runs 24 to 26 passed sign-off but missed the clock
insertion delay at ss by 37 to 55 ps; run 28's hold round keeps only the
clock edits that gained more than the routing they cause costs
(Tanigawa-RMAP Floorplan, section 6.4).

A stage on the routed database that stops on DRT-1231 is run again with the
named nets' wires removed (flow/run_again.sh), as seen on run 14's layout;
no stage met that stop in runs 18 to 28.

## RTL freeze

RTL freeze is declared at commit c5bfb9f, the last commit that changed rtl/.
At freeze the bench passes every run, covers 99.7% of the lines and 99.1% of
the branches, and catches 27 of 30 mutants and 19 of 20 in control logic
(sign-off coverage and mutants at commit 334c861). The outline was frozen
with it at a core of 3,056.24 x 2,040.00 um, and CI now runs coverage as
well. From here on an RTL change needs a reason from a report, a review or a
failing test, and the run or change record names it.

The freeze was reopened once, for the admission path that missed setup in
runs 13 and 14 (run 15, commit c5d7a8c): the pick register now also holds
the picked command's address and end, which takes the 4:1 mux of the
parsers' descriptors off the path into the A1 registers. The full bench,
coverage and mutants passed after it (99.86% lines, 99.55% branches, 27 of
30 and 20 of 20 mutants), and a bounded miter of the old and new admission
unit passes to 24 cycles on smtbmc z3. An unbounded proof with abc pdr did
not finish in 1,000 s and is not counted.

The design is one flat level. Sign-off times it flat in each mode and
corner, so no flat-timing script of the project's own is needed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `rmap_target` |
| tb/ | self-checking testbench `rmap_target_tb`, SRAM simulation model |
| model/ | reference model of the command behaviour, Murphi models of the window |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | synthesis, floorplan, pins, macros, power grid, scan, placement, clock tree, routing, repair and final-view scripts |
| scripts/ | the project's own checks (floorplan and utilization, clock tree, scan shift), feed points and layout pictures |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| eco/ | the ECO revision: patches to rtl/ and tb/ and their make targets |
| doc/ | specification, interface, floorplan, integration notes, design review, model checks, release notes |
| runs/ | runs table and a record of each run that decided something |
| tests/ | inputs of the project's own checks |

## Use

The tools are those of the machine: Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, rumur (installed by `make model`), and the
sign-off command `signoff`, which the project needs and does not contain. The
PDK is found through `$PDK_ROOT` and the flow's platform files through
`$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | the CI test: sign-off of lock, design, bench, coverage and mutants, the flow through global placement, `signoff run --early` on the placed database, the floorplan check, and the current-density and view checks on their damaged inputs |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | runs the Murphi models of the transaction window (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `global_route`, `route`, `route_repair`, `route_hold`, `final`, `gds` | the flow stages, each saved as a database under build/rmap_target; `route_repair` trims the clock branches and repairs on the routed parasitics, `route_hold` makes a second clock pass on the repair round's extraction (trim, a feed for leaves 600 um or more from their driver, a buffer behind a late clock gate with a slow edge), repairs hold on the extracted routes (a second time where a corner is within 0.02 ns) and clears the last antenna pins |
| `make views` | the hand-off views from the final database: GDS, LEF abstract (read back against the die, the ports and the supply pins at the west and east edges), Liberty of the func and shift modes at ss, tt and ff (one session each), netlist, netlist with supply connections, SPEF at each corner and SDC for each mode, under build/rmap_target/views; `make views-eco` writes the same from the ECO revision's final database; `make views-check-faults` shows each view check failing on a damaged input |
| `make feed-points`, `feed-points-west` | write the static-drop feed points from the floorplan database at both ends of every met5 strap, or at the west ends alone, which sign-off compares with signoff/rmap_target.feeds.toml and signoff/rmap_target_west.feeds.toml |
| `make check-current`, `check-current-faults` | every segment and via of sign-off's current files against the kit's current-density limits, and the same check on damaged inputs |
| `make floorplan-tables`, `pin-table`, `pin-loads` | write the tables of the Tanigawa-RMAP Floorplan and Integration Notes from the final database, and measure the input loads on sign-off's parasitics |
| `make scan-sim`, `make check-clock` | the scan shift simulation of the final netlist and the clock tree measure at every corner and mode |
| `make xcheck`, `make xcheck-final` | four-state simulation after reset of the synthesized and of the routed netlist |
| `make check-utilization` | the floorplan check, with the utilization of cells and SRAMs over the core, on the final database |
| `make signoff-base` | builds the base GDS, runs `signoff run` in both modes at all three corners, then the own checks on the final layout: scan shift, four-state, clock, floorplan and utilization, current density |
| `make signoff` | `make signoff-base`, then `make eco-signoff` and `make eco-checks`: both revisions, each with its own checks |
| `make release`, `release-base`, `release-eco` | `signoff run --release` (the release bars, nothing open) on each revision's final database, each in its own output folder |
| `make eco-sources`, `make eco-bench` | apply eco/rtl.patch and eco/tb.patch to copies under build/eco/src, and run the ECO revision's bench: the base runs and the runs of the read-reserve rule |
| `make eco-synth`, `make eco-signoff-function` | synthesize the patched RTL under build/eco/synth, and run sign-off's bench, coverage and mutants on the ECO revision |
| `make eco`, `make eco-checks`, `make eco-check-faults` | build the ECO revision's layout from the base's final database (new logic synthesized alone, placed and routed with every other cell locked), check cells added or moved, the clock tree, the new flops' leaves, the chains and the clock limits at every corner and mode (`eco-check-clock`), and show each check failing on a damaged copy |
| `make eco-signoff` | the whole sign-off run of the ECO revision, with its frozen layout compared against the base's final database |

`NUM_THREADS` (default 8) fixes the thread count of the flow, so that runs
repeat exactly. A stage is rebuilt when the content of its inputs changes.
A whole sign-off run holds up to 12 GB in one process, more with its LVS
and DRC children: on a machine with 47 GB, two at once ran out of memory
(the ECO's release run was killed 800 s in beside the base's), so `make
signoff` and `make release` run them one after the other.

## Open items

Release 1.0 is closed: both revisions are signed off (runs 28, 29 and 30,
above). Release 1.1 is open. The table gives the present state of each item
toward it, with the run or commit that gave each figure.

| Item | State on main | Figures |
|---|---|---|
| Reply sequencer and funnel repair | an acknowledgment is first class when its port is empty in the cycle after its response handshake, and first-class acknowledgments start in response order; the fetch of a head whose write response was just taken goes ahead of the other ports and of the line turn, and a first-class acknowledgment may start in the cycle after another start (08b4028); `axi_bready` is held while a second-class acknowledgment waits; a failed read's pages are freed from the funnel's own list | bench at 702f21f: all twelve runs pass, the ack_latency run's case of three acknowledgments ending together gives 6 ready cycles (7 on the RTL of 245ee75), every other run at most 5, workload 982 and 985 words per 1,000 cycles; `make signoff-function` at 702f21f: coverage 99.87% of lines and 99.56% of branches, mutants pass with survivors 25, 28 and 29; `make eco-bench` and `make eco-signoff-function` at 702f21f: 16 of 16 runs, mutants pass with the same survivors; CI passed from a clean clone with an empty HOME at 1f76fc1 in 1,168 s and at c784b9e in 1,110 s and at d94aed3 in 1,061 s |
| Base layout of the present RTL | run 50 from an empty build folder (RTL of 08b4028, flow of 5e03825), by `make place` and `make gds feed-points`, then `signoff run --record` and the own checks | final setup +0.208 ns at ss and hold +0.058 ns at ff, no slew pin, no antenna net; whole sign-off `SIGNOFF PASS rmap_target: 30 passed` (DRC 3,919 s, static drop 0.247%, runs/signoff.csv base rows renewed); scan shift (14,156 flops), four-state, floorplan (51.7% of the core), clock and current-density checks pass; rebuilt by run 52 (below) with equal databases up to the final stage |
| Clock skew at ss | the tree stage's balancing reads the sinks behind the south trunk 0.40 ns earlier, since its estimate gives that trunk about twice its routed capacitance (5e03825) | run 48 (before the change): 0.801 ns at ss against 0.7 ns, the south tree's 442 sinks 0.42 ns early; on run 48's routed layout the same delay added by a derate gives 0.481 ns; run 50's final database on sign-off's parasitics: skew 0.373 ns at ss, 0.177 ns at tt, 0.135 ns at ff, latest sink 3.615 ns at ss (limit 3.8 ns), passed at every corner in both modes; the ECO revision of run 51 gives the same figures (`make eco-check-clock` on its sign-off parasitics) |
| ECO revision of the present RTL | the committed ECO code and patches, laid on run 50's final database by `make eco` (run 51) | whole sign-off `SIGNOFF PASS rmap_target_eco: 31 passed` at 4822e38 (setup +0.208 ns at ss, hold +0.058 ns, DRC 4,447 s, 77 cells by sign-off's count, runs/signoff.csv ECO rows renewed); 80 cells added with the 3 antenna diodes and none moved, `eco_compare` passes (3,392 of 3,392 clock nets and 86,981 of 86,981 other nets keep their wires); scan shift (14,158 flops), four-state, utilization, damaged-input checks and `eco-check-clock` (skew 0.373 ns at ss, latest sink 3.615 ns) pass; not yet rebuilt by run 52 |
| Power grid, current density, static drop | laid by the flow (Floorplan, section 5); `make check-current` in `make signoff-base` | run 50: current check passes, static drop 0.247% from both ends (sign-off's `ir`) and 0.674% from the west ends alone (`signoff run signoff/rmap_target_west.toml --only ir`, worst via4 cut 0.834 of the kit's limit) |
| Release bars | `make release-base`, `make release-eco` | on runs 50 and 51 at 92acbc3: `SIGNOFF PASS rmap_target: 31 passed; not applicable: frozen, levels, faults` and `SIGNOFF PASS rmap_target_eco: 32 passed; not applicable: levels, faults` |
| Hand-off views | `make views` and `make views-eco` | PASS 15 views each on runs 50 and 51 at 4822e38 |
| Documents | Floorplan tables and Integration Notes figures generated from the final database | from run 50's layout (622651a, 0ca8e17); the release note of 1.1 is not written |
| Release 1.1 | not released | run 52 (`make signoff NUM_THREADS=8` in a clean clone at 4822e38, build folder empty at 15:34) has rebuilt every base stage to the final database, DEF and netlist with the SHA-256 of run 50's; its GDS is equal but for its record dates; the base's whole sign-off run had passed every check up to LVS and was in DRC when the session ended, which stopped the run; the base's own checks, the ECO layout, its sign-off run and checks are still to run; then the release note; the tree-stage agreement of 30 ps is open (the tree stage reads 3.819 ns at the latest sink at ss, sign-off 3.615 ns on run 50: a 0.204 ns gap; run 44 traces the 0.213 ns gap of run 34) |

Left weak or not run in the bench of main (702f21f):

- Acknowledgments whose AXI burst equals another command's cannot be tied
  to their response from the ports, so the latency bound is not measured
  on them.
- The case of a read reply stopped by other ports' held transmitters (the
  backpressure run) needs six short reads on port 3, and the stall of the
  RTL before the repair depended on the phase of the held ports' repeated
  header fetches; an unrelated change ahead of it in the run could hide
  such a stall. The first-class acknowledgment case among ending reads
  takes a 25-word reply as 26 cycles from its release, and fails as not
  arranged if that changes.
- The case of three acknowledgments ending together (ack_latency run) is
  one arrangement, three ports with three-word acknowledgments. It presents
  the first acknowledgments one port at a time, so that the fetch rotation
  puts port 3 last, and on the repaired RTL it meets the bound exactly (6
  ready cycles). That no arrangement of other ports can delay a first-class
  acknowledgment further rests on the reasoning of the Specification,
  section 5.4, not on a proof or a random run aimed at it.
- The case of a second-class acknowledgment waiting for its header (the
  backpressure run) reaches entries 1 to 8 only, and relies on a header
  fetched early being dropped at a busy funnel, which the Specification
  does not describe. Only two edges of each variant tell the hold of a
  header fetch apart.
- The ack_latency run's failed-read case covers one arrangement (five
  pages, three streams, the response at the failed reply's last word); it
  gives 4 ready cycles.

Left weak in the layout of main (run 50):

- The tree stage pads the south clock tree by a fixed 0.40 ns allowance,
  measured on run 48, for an estimate that gives the south trunk about
  twice its routed capacitance. The estimate itself is not mended, so the
  allowance has to be measured again if the trunk moves far. On run 50 the
  south tree's median lies about 0.05 ns later than the centre's.

- The ECO's stages (`make eco`) are remade by the dates of their inputs,
  not by their content as the base's stages are, so in a checkout laid anew
  over a kept build folder `make eco` lays the ECO again (about 55 minutes
  at four threads). At a fixed thread count it gives the same layout (run
  30 laid run 29's ECO again with an equal final DEF and netlist).

Left weak or not run in release 1.0:

- The clock insertion delay at ss is met by 10 ps (3.790 ns, run 28), with
  117 sinks within 50 ps of the limit. The tree stage balances on global
  routes, and the passes that change the tree on the routed layout pay back
  part of each gain in the routes they cause (Tanigawa-RMAP Floorplan,
  section 6.4). A tree that balances on its own routes at the tree stage
  would leave more room; it was not built.
- The ECO's setup margin (+0.046 ns) rests on the leaf that the new
  register takes; its path starts at the base's own worst startpoint.
- The kit's `repair_antennas` crashed (signal 11) on the routed layout of
  run 18, so the repair round places its diodes by script, and the SRAM
  pins and the pins that diodes do not clear get buffers (run 20: 17 SRAM
  pins in the repair round, 5 other pins in the hold round).
- No `make signoff` has run in a build folder that began empty at the
  last commit: the clean clone's folder began empty at 0663398 and make
  rebuilt only the stages whose inputs changed since (run 30).
- The four mutants that survive are named with the reading of the
  specification that frees them: mutant 25 (which entry, and so which AXI
  ID, a later command gets, interface specification section 4.2), mutant
  29 (`apb_ready` when `apb_sel` falls early, outside APB3, section 7.1),
  and mutants 28 and 95, which change no port (specification section 11.4).
- The Murphi models (`make model`) pass; zero-length writes without a reply,
  which the RTL gives an entry, are outside them.
- The flow's own extraction uses the kit's rules and cut resistances at
  every corner; in run 28 the final stage's setup at ss (+0.095 ns) equals
  sign-off's to the picosecond, its hold at ff is 2 ps over sign-off's
  (0.033 against 0.031 ns), and its clock check at ss reads 3.790 ns on
  either extraction.
- CI (`.ci/run`) passed from a clean clone with an empty HOME at abb04d2
  in 772 s (12.9 min; at 355ed66: 672 s), with coverage and mutants (at d433bc9: 1,069 s).
