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

![Routed design](runs/img/20_routed.png)

The picture shows the routed design of run 20: the staging SRAM row in the
north, the read-ahead row in the south, and the logic in the central region
between them, with the SpaceFibre pins on the west edge and the AXI4 pins on
the east edge. The grey lines are the met5 supply straps.

**The base revision passes sign-off; the ECO revision does not.** The base
revision of run 20 (the RTL of run 15, flow at commit f4bf526) was routed,
repaired on its routed parasitics with the clock trim, given a hold round,
streamed to GDS and taken through the whole sign-off run, which ends in
`SIGNOFF PASS rmap_target: 31 passed` (setup +0.026 ns at ss, hold +0.050 ns
at worst, no antenna net, DRC and LVS clean). That run was `signoff run` on
the run's GDS, not yet one `make signoff` on a clean checkout. Of the
project's own checks on the same layout, the scan shift simulation, the
four-state check and the floorplan check pass, and the clock check passes at
tt and ff and misses its insertion delay (3.945 ns against 3.8) and skew
(0.713 ns against 0.7) limits at ss, so the base revision's closure stays
open. The functional change (ECO) revision was laid on run 20's final
database (run 21): 71 cells added and none moved, with frozen layout,
equivalence, antenna and electrical passing, and setup missed by 0.137 ns on
its new register, so it is not signed off. The hand-off views of run 20
build with `make views`. Every open item stands in signoff/pending with its
figure, cause and attempts.

## Targets and results

Each figure names the run (runs/) and the commit that made it. Figures of
run 20 come from the whole sign-off run on its GDS (flow at f4bf526), with
parasitics extracted by sign-off, unless the row says otherwise.

### Base revision

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Core clock setup at ss_100C_1v60, func | WNS >= 0 at 13.333 ns | +0.026 ns at ss, `u_window.state[10]` to the enable of `u_window.gen_entry[9].u_payload_gate.u_gate`; tt +2.87 ns, ff +3.90 ns; shift met at every corner (run 18: +0.265 ns) | 20, f4bf526 |
| Hold, func and shift | WNS >= 0 | +0.050 ns at worst (ff), +0.061 ns at tt, +0.143 ns at ss, after the hold round's 126 buffers (run 18: +0.019 ns) | 20, f4bf526 |
| Clock insertion delay at ss | <= 3.8 ns | 3.945 ns to the latest sink on sign-off's parasitics, missed (run 18: 4.05 ns) | 20, f4bf526 |
| Clock skew at ss, tt, ff | <= 0.7 ns | 0.713 ns at ss (missed), 0.376 ns at tt, 0.256 ns at ff on sign-off's parasitics (run 18: 0.83, 0.39, 0.23 ns) | 20, f4bf526 |
| Clock-pin slew at tt | <= 150 ps | 129 ps at worst (`range_base[243]`), met (run 14: 451 ps, 600 pins over) | 20, f4bf526 |
| Global route overflow | 0 | 0 | 18, 9a5a1d8 |
| Detailed route | no violation | none after the router (65 min at 8 threads, on run 18's global routes), the repair round (62 min) and the hold round (23 min); sign-off's routing check passes | 20, f4bf526 |
| Static IR drop per rail | <= 3% | 0.44% (7.8 mV), fed at both ends of every met5 strap | 20, f4bf526 |
| Utilization after routing | at most 70% (floorplan check) | 51.8% of the core in cells, taps and SRAMs | 20, f4bf526 |
| Power, bench workload at tt | | 171.0 mW (an estimate: SRAM power from the typical Liberty and 8 mW each) | 20, f4bf526 |
| Antennas | none | none (run 18: 3 nets into SRAM input pins) | 20, f4bf526 |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | met at every corner (run 14: 10 slew pins and 132.8 fF at a read data pin) | 20, f4bf526 |
| LVS | clean | clean | 20, f4bf526 |
| DRC | clean | clean (4,721 s) | 20, f4bf526 |
| Signals on met1 to met4, met5 power only | | routed on met1 to met4, met5 carries the straps only | 20, f4bf526 |
| Scan chains | 8, 7 on clk and 1 on pclk | 1,990 or 1,991 flops on each clk chain and 86 on pclk, each chain crossing each SRAM row once, long hops buffered; the shift simulation of the final netlist loses no bit | 20, f4bf526 |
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
| Bench, coverage, mutants on the patched RTL | as the base | 16 of 16 bench items, 99.73% lines, 99.09% branches, 27 of 30 and 20 of 20 mutants | sign-off function checks, 3654f25 |
| Cells added or moved | <= 250 | 71 added (logic, 7 tap buffers, repair buffers and a diode), none moved, removed or resized, on run 20's final database; sign-off's frozen check passes | 21, c441650 |
| Clock tree | unchanged, new flops on existing leaves | 3,535 clock nets in base and ECO; the two new flops on existing leaves (`clk_tree_0_3_3_0`, `clk_tree_0_3_7_1`) | 21, c441650 |
| Scan chains | new flops in existing chains | both new flops in chain 1; the shift simulation of the ECO netlist loses no bit (14,021 flops) | 21, c441650 |
| Equivalence, frozen placement, antenna, crossings, clocks, IR | pass | pass | 21, c441650 |
| Setup and hold | as the base | setup -0.137 ns at ss on one endpoint, `u_window.state[10]` to the new register `read_ahead_reserve` (run 19: -0.28 ns); hold +0.049 ns at worst by the final stage's extraction | 21, c441650 |
| Electrical | as the base | met at every corner (run 19: 21 slew pins and 3 load pins over) | 21, c441650 |
| Routing, DRC, LVS | pass | pass (DRC 2,923 s); the whole run ends `SIGNOFF FAIL rmap_target_eco: 30 passed; failed: slack, record` (record: no eco_cells figure in runs/signoff.csv) | 21, c441650 |
The whole sign-off run of run 20 (`signoff run` on the GDS of the make
chain at f4bf526, with the antenna row taken out of signoff/pending; DRC
took 4,721 s beside other runs) passes all 31 checks that apply, record
included, and ends in `SIGNOFF PASS rmap_target`. A first run of the same
command was stopped by the machine's memory limit after its IR drop check,
while a second sign-off and the ECO layout ran beside it; its antenna check
had passed and failed only the stale pending row. The project's own checks
ran through `make signoff` after that first run, on the same layout: scan
shift simulation, four-state check of the final netlist and floorplan check
pass, and the clock check fails at ss as above. The record check found
run 20's figures within 2% of run 18's in runs/signoff.csv, which a later
--record run then renewed with run 20's. Runs 20 and 21 give the tool's
lines.

A stage on the routed database that stops on DRT-1231 is run again with the
named nets' wires removed (flow/run_again.sh), as seen on run 14's layout;
no stage met that stop in runs 18 to 21.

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
| doc/ | specification, interface, floorplan, integration notes, design review, model checks |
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
| `make test` | the CI test: sign-off of lock, design, bench, coverage and mutants, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | runs the Murphi models of the transaction window (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `global_route`, `route`, `route_repair`, `route_hold`, `final`, `gds` | the flow stages, each saved as a database under build/rmap_target; `route_repair` trims the clock branches and repairs on the routed parasitics, `route_hold` repairs hold again on the extracted routes and clears the last antenna pins |
| `make views` | the hand-off views from the final database: GDS, LEF abstract, Liberty at ss, tt and ff (one session per corner), netlist, SPEF at each corner and SDC for each mode, under build/rmap_target/views |
| `make feed-points` | writes the static-drop feed points from the floorplan database, which sign-off compares with signoff/rmap_target.feeds.toml |
| `make scan-sim`, `make check-clock` | the scan shift simulation of the final netlist and the clock tree measure at every corner and mode |
| `make xcheck`, `make xcheck-final` | four-state simulation after reset of the synthesized and of the routed netlist |
| `make check-utilization` | the floorplan check, with the utilization of cells and SRAMs over the core, on the final database |
| `make signoff-base` | builds the base GDS, runs `signoff run` in both modes at all three corners, then every check above on the final views |
| `make signoff` | `make signoff-base`, then `make eco-signoff` and `make eco-checks`: both revisions, each with its own checks |
| `make eco-sources`, `make eco-bench` | apply eco/rtl.patch and eco/tb.patch to copies under build/eco/src, and run the ECO revision's bench: the base runs and the runs of the read-reserve rule |
| `make eco-synth`, `make eco-signoff-function` | synthesize the patched RTL under build/eco/synth, and run sign-off's bench, coverage and mutants on the ECO revision |
| `make eco`, `make eco-checks`, `make eco-check-faults` | build the ECO revision's layout from the base's final database (new logic synthesized alone, placed and routed with every other cell locked), check cells added or moved, the clock tree, the new flops' leaves and the chains, and show each check failing on a damaged copy |
| `make eco-signoff` | the whole sign-off run of the ECO revision, with its frozen layout compared against the base's final database |

`NUM_THREADS` (default 8) fixes the thread count of the flow, so that runs
repeat exactly. A stage is rebuilt when the content of its inputs changes.

## Open items

Open items stand in signoff/pending with their figures, causes and the
attempts made. In short:

- The clock tree misses its insertion delay limit (3.945 ns against 3.8)
  and its skew limit (0.713 ns against 0.7) at ss in run 20; tt and ff meet
  both, and clock-pin slew at tt is met. The repair round's trim took out
  474 balance delays, but the feed buffer that it gave one late clock gate
  loaded the east quadrant's net, so every leaf below `clk_tree_2` came
  about 0.2 ns later than the trim had measured; all of the 20 latest
  leaves lie there. The next step is a feed on the gate's output side and a
  second trim in the hold round on the extracted routes.
- The ECO revision is listed in signoff/pending under `rmap_target_eco`
  with its figures from run 21 (see the ECO table above).
- The whole `make signoff` from a clean checkout, which rebuilds the chain
  from synthesis (about eight hours at eight threads), has not been run on
  this flow; run 20 took the chain from the detailed route on.
- The kit's `repair_antennas` crashed (signal 11) on the routed layout of
  run 18, so the repair round places its diodes by script, and the SRAM
  pins and the pins that diodes do not clear get buffers (run 20: 17 SRAM
  pins in the repair round, 5 other pins in the hold round).
- The four mutants that survive are named with the reading of the
  specification that frees them: mutant 25 (which entry, and so which AXI
  ID, a later command gets, interface specification section 4.2), mutant
  29 (`apb_ready` when `apb_sel` falls early, outside APB3, section 7.1),
  and mutants 28 and 95, which change no port (specification section 11.4).
- The Murphi models (`make model`) pass; zero-length writes without a reply,
  which the RTL gives an entry, are outside them.
- The flow's own extraction uses the kit's rules and cut resistances at
  every corner; in run 20 the final stage's figures equal sign-off's to the
  picosecond (setup +0.026 ns at ss, hold +0.050 ns at ff).
- CI (`.ci/run`) passed from a clean clone with an empty HOME at 9928ab8,
  with run 20's flow, in 772 s.
