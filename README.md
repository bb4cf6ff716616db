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

![Routed design](runs/img/22_routed.png)

The picture shows the routed design of run 22: the staging SRAM row in the
north, the read-ahead row in the south, and the logic in the central region
between them, with the SpaceFibre pins on the west edge and the AXI4 pins on
the east edge. The grey lines are the met5 supply straps.

**Both revisions pass `signoff run`; both miss the block's clock limits at
ss by the project's clock check (they share one tree), so neither is
closed.** The base revision of run 22 (the RTL of run 15, flow at
commit 0663398) went through `make signoff` from the cached detailed route:
the repair round with the clock trim, the hold round, the final stage, the
GDS and the whole sign-off run, which ends in `SIGNOFF PASS rmap_target: 31
passed` (setup +0.165 ns at ss, hold +0.045 ns at worst, no antenna net, DRC
and LVS clean), and the project's own checks, which all passed in that make.
A query made afterwards found that the project's clock check read the SRAM
clock pins at the midpoint of their rising and falling arrivals; by the
rising edge the read-ahead SRAMs' clock pins come at up to 4.062 ns at ss
(limit 3.8) and the skew over every sink is 0.748 ns (limit 0.7), while the
registers alone meet both. The check and the trim read the rising edge from
commit 0a9cfd7, and the clock rows stand in signoff/pending. The functional
change (ECO) revision of run 23, laid on run 22's final database with 70
cells added and none moved, ends in `SIGNOFF PASS rmap_target_eco: 31
passed` (setup +0.019 ns at ss) and passes the project's ECO checks; it
keeps the base's clock tree, so the base's clock rows apply to it too.
Run 24 (commit 0a9cfd7) took the corrected trim through the chain and
reached 3.855 ns and 0.542 ns at ss on the flow's own extraction; its
sign-off run had not finished when this was written. A whole `make
signoff` from a clean checkout has not been run to its end, and no release
was made. The build database of the working folder now holds run 24's
layout; run 22's signed-off files are not committed (no layout file is)
and rebuild from commit 0663398. The hand-off views of run 22 build with `make views`.

## Targets and results

Each figure names the run (runs/) and the commit that made it. Figures of
run 22 come from the whole sign-off run in `make signoff` on its GDS (flow
at 0663398), with parasitics extracted by sign-off, unless the row says
otherwise.

### Base revision

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Core clock setup at ss_100C_1v60, func | WNS >= 0 at 13.333 ns | +0.165 ns at ss, `u_window.state[10]` to the enable of `u_window.gen_entry[9].u_payload_gate.u_gate`; tt +2.90 ns, ff +3.91 ns; shift met at every corner (run 20: +0.026 ns) | 22, 0663398 |
| Hold, func and shift | WNS >= 0 | +0.045 ns at worst (ff, a scan input), +0.065 ns at tt, +0.184 ns at ss, after the hold round's 11 buffers (run 20: +0.050 ns) | 22, 0663398 |
| Clock insertion delay at ss | <= 3.8 ns | 4.062 ns by the rising edge at `u_read_ahead_sram_2` clk0 on sign-off's parasitics, missed; registers 3.796 ns (run 20: 3.945 ns read at the midpoint, which understates SRAM clock pins) | 22, 0663398; check 0a9cfd7 |
| Clock skew at ss, tt, ff | <= 0.7 ns, SRAM clock pins included | 0.748 ns at ss (missed), 0.416 ns at tt, 0.262 ns at ff by the rising edge on sign-off's parasitics; registers alone 0.482 ns at ss | 22, 0663398; check 0a9cfd7 |
| Clock-pin slew at tt | <= 150 ps | 126 ps at worst (`range_base[243]`), met (run 14: 451 ps, 600 pins over) | 22, 0663398 |
| Global route overflow | 0 | 0 | 18, 9a5a1d8 |
| Detailed route | no violation | none after the router (65 min at 8 threads, run 20, on run 18's global routes), the repair round (58 min) and the hold round (26 min); sign-off's routing check passes | 22, 0663398 |
| Static IR drop per rail | <= 3% | 0.44% (7.8 mV), fed at both ends of every met5 strap | 22, 0663398 |
| Utilization after routing | at most 70% (floorplan check) | 51.8% of the core in cells, taps and SRAMs | 22, 0663398 |
| Power, bench workload at tt | | 171.0 mW (an estimate: SRAM power from the typical Liberty and 8 mW each) | 22, 0663398 |
| Antennas | none | none (run 18: 3 nets into SRAM input pins) | 22, 0663398 |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | met at every corner (run 14: 10 slew pins and 132.8 fF at a read data pin) | 22, 0663398 |
| LVS | clean | clean | 22, 0663398 |
| DRC | clean | clean (3,227 s) | 22, 0663398 |
| Signals on met1 to met4, met5 power only | | routed on met1 to met4, met5 carries the straps only | 22, 0663398 |
| Scan chains | 8, 7 on clk and 1 on pclk | 1,990 or 1,991 flops on each clk chain and 86 on pclk, each chain crossing each SRAM row once, long hops buffered; the shift simulation of the final netlist loses no bit | 22, 0663398 |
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
| Cells added or moved | <= 250 | 70 added by sign-off's count (71 by the project's comparison: logic, tap buffers, repair buffers and a diode), none moved, removed or resized, on run 22's final database; sign-off's frozen check and eco_cells goal pass | 23, c441650 |
| Clock tree | unchanged, new flops on existing leaves | 3,535 clock nets in base and ECO, no frozen clock_tree change; the two new flops on existing leaves (`clk_tree_0_3_3_0`, `clk_tree_0_3_7_1`); the base's clock misses at ss apply unchanged | 23, c441650 |
| Scan chains | new flops in existing chains | both new flops in chain 1; the shift simulation of the ECO netlist loses no bit (14,021 flops) | 23, c441650 |
| Equivalence, frozen placement, antenna, crossings, clocks, IR | pass | pass | 23, c441650 |
| Setup and hold | as the base | setup +0.019 ns at ss, `u_window.state[10]` to the new register `read_ahead_reserve` (run 21: -0.137 ns); hold +0.045 ns at worst (ff) | 23, c441650 |
| Electrical | as the base | met at every corner (run 19: 21 slew pins and 3 load pins over) | 23, c441650 |
| Routing, DRC, LVS | pass | pass (DRC 3,516 s); the whole run, made with `--record`, ends `SIGNOFF PASS rmap_target_eco: 31 passed; not applicable: levels, faults, record` (record wrote the figures, eco_cells among them, and compared none) | 23, c441650 |
The whole sign-off run of run 22 ran inside `make signoff` on the GDS of
the make chain at 0663398 (DRC 3,227 s), passed all 31 checks that apply,
record included (within 2% of run 20's figures in runs/signoff.csv), and
ended in `SIGNOFF PASS rmap_target`; the own checks that followed in the
same make (scan shift simulation, four-state check of the final netlist,
clock check of that commit at every corner and mode, floorplan and
utilization check) all passed, and the make ended with exit 0. The clock
check of that commit is the one found wrong for SRAM clock pins (see open
items). The ECO revision's whole run of run 23 was made with `--record`,
so runs/signoff.csv now holds its figures with eco_cells. Runs 22 and 23
give the tool's lines.

A stage on the routed database that stops on DRT-1231 is run again with the
named nets' wires removed (flow/run_again.sh), as seen on run 14's layout;
no stage met that stop in runs 18 to 23.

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
| `make synth`, `floorplan`, `place`, `cts`, `global_route`, `route`, `route_repair`, `route_hold`, `final`, `gds` | the flow stages, each saved as a database under build/rmap_target; `route_repair` trims the clock branches and repairs on the routed parasitics, `route_hold` makes a second clock pass on the repair round's extraction (trim, and a feed for far late leaves), repairs hold on the extracted routes (a second time where a corner is within 0.02 ns) and clears the last antenna pins |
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

- The clock tree misses its insertion delay limit (4.062 ns against 3.8)
  and its skew limit (0.748 ns against 0.7) at ss in run 22, by the rising
  edge at every sink; tt and ff meet both, and clock-pin slew at tt is met.
  The registers alone meet both (3.796 ns, 0.482 ns); the late sinks are the
  clock pins of the read-ahead SRAMs in the east quadrant. Through run 22
  the repair round's trim and the project's clock check read each sink at
  the midpoint of its early and late arrival, which at an SRAM clock pin
  mixes in the falling edge and reads it 0.35 to 0.48 ns early, so those
  pins kept their balance delays and the check passed them (run 22's
  `make signoff` reported the clock check passed at 3.796 ns and 0.565 ns).
  Both read the rising edge from commit 0a9cfd7; the changed check fails on
  run 22's layout as it should. Run 24 took the changed trim through the
  chain: on the final stage's own extraction the skew meets its limit at
  every corner (0.542 ns at ss) and the insertion delay misses by 55 ps
  (3.855 ns at ss at `u_read_ahead_sram_1` clk0, whose leaf branch has no
  balance delay left and hangs about 1 mm of wire below `clk_tree_2_0`).
  Run 24's whole sign-off run was still running when this README was
  written (26 checks passed, slack, electrical and antenna among them;
  routing, LVS, DRC and record not ended), so no sign-off figure of run 24
  is given; the figures in the tables are run 22's. The next step is a feed for those SRAM leaf buffers
  from higher in the tree, or repeaters on the level-2 buffers' long child
  wires.
- The whole `make signoff` from a clean checkout has not been run to its
  end. A clean clone at 0663398, built into an empty folder at eight
  threads, reproduced the cached stage outputs from synthesis through the
  detailed route bit for bit (the same SHA-256 for every database; the
  detailed route's SPEF files differ only in their *DATE line), which are
  the inputs of runs 22 and 24. It was stopped in its repair round once
  commit 0a9cfd7 changed the trim; the rest of that chain, and its sign-off
  runs, were not made.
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
  every corner; in run 22 the final stage's setup at ss (+0.165 ns) and
  hold at ff (+0.045 ns) equal sign-off's to the picosecond, and its setup
  at tt is 8 ps under sign-off's.
- CI (`.ci/run`) passed from a clean clone with an empty HOME at e86dc4b
  in 941 s, beside run 24's sign-off run; the later commits change only the
  README and runs/.
