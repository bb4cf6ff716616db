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

![Routed design](runs/img/26_routed.png)

The picture shows the routed base design of run 26: the staging SRAM row in
the north, the read-ahead row in the south, and the logic in the central
region between them, with the SpaceFibre pins on the west edge and the AXI4
pins on the east edge. The grey lines are the met5 supply straps.

**Both revisions pass `signoff run`; both miss the block's clock
insertion-delay limit at ss by the project's clock check (they share one
tree), so neither is closed.** The base revision of run 26 (the RTL of run
15, flow at commit 3b6eff2) went through `make signoff` from the cached
repair round: the hold round with its second clock pass, the final stage,
the GDS and the whole sign-off run, which ends in `SIGNOFF PASS
rmap_target: 31 passed` (setup +0.134 ns at ss, hold +0.028 ns at worst, no
antenna net, DRC and LVS clean). In the same make every own check passed
except the clock check at ss: the latest sink, behind the clock gate
`u_regs.gen_range[6].gen_field[0]`, comes at 3.837 ns against 3.8 ns, while
skew (0.525 ns) and the tt and ff corners meet their limits. The
functional change (ECO) revision of run 27, laid on run 26's final database
in the same make with 70 cells added and none moved, ends in `SIGNOFF PASS
rmap_target_eco: 32 passed` (setup +0.038 ns at ss); it keeps the base's
clock tree, so the base's clock item applies to it too.
A clean clone, building into a folder that began empty, reproduced every
stage through run 26's final database bit for bit (its GDS differs only in
the stream's date fields), and its own `make signoff` gave the same
verdicts for the base (`SIGNOFF PASS rmap_target`, lock not applicable
outside the project's workspace; the clock check fails at ss at 3.837 ns);
its ECO part had not ended when this was written. The hand-off views of
both revisions build (`make views` and `make views-eco`, PASS 11 views
each, on runs 26 and 27). The Tanigawa-RMAP Release Notes, 1.0 name what
was and was not run; no release was made with `--release`, since the clock
item is open.

## Targets and results

Each figure names the run (runs/) and the commit that made it. Figures of
run 26 come from the whole sign-off run and the own checks in `make
signoff` on its GDS (flow at 3b6eff2), with parasitics extracted by
sign-off, unless the row says otherwise. The flow at the latest commit
differs from 3b6eff2 only in a comment of the hold round's script; since
stages are stamped by content, `make signoff` from it reruns the hold round
and what follows, which was not run again.

### Base revision

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Core clock setup at ss_100C_1v60, func | WNS >= 0 at 13.333 ns | +0.134 ns at ss, `u_window.state[10]` to the enable of `u_window.gen_entry[9].u_payload_gate.u_gate`; tt +3.41 ns, ff +4.28 ns; shift met at every corner (run 22: +0.165 ns) | 26, 3b6eff2 |
| Hold, func and shift | WNS >= 0 | +0.028 ns at worst (ff, `u_window.gen_entry[8].reply_q` to a scan input), +0.087 ns at tt, +0.326 ns at ss, after the hold round's 93 buffers (run 22: +0.045 ns) | 26, 3b6eff2 |
| Clock insertion delay at ss | <= 3.8 ns | 3.837 ns at `range_base[243]`, behind the clock gate `u_regs.gen_range[6].gen_field[0]`, on sign-off's parasitics, missed by 37 ps; read-ahead SRAM clock pins 3.52 to 3.59 ns; tt 2.145 ns, ff 1.406 ns (run 22: 4.062 ns at an SRAM clock pin) | 26, 3b6eff2 |
| Clock skew at ss, tt, ff | <= 0.7 ns, SRAM clock pins included | 0.525 ns at ss, 0.308 ns at tt, 0.194 ns at ff by the rising edge on sign-off's parasitics, met (run 22: 0.748 ns at ss) | 26, 3b6eff2 |
| Clock-pin slew at tt | <= 150 ps | 127 ps at worst (`range_base[243]`), met (run 14: 451 ps, 600 pins over) | 26, 3b6eff2 |
| Global route overflow | 0 | 0 | 18, 9a5a1d8 |
| Detailed route | no violation | none after the router (65 min at 8 threads, run 20, on run 18's global routes), the repair round (81 min, run 24) and the hold round (30 min); sign-off's routing check passes, and no connected net is left without a wire | 26, 3b6eff2 |
| Static IR drop per rail | <= 3% | 0.44% (7.8 mV), fed at both ends of every met5 strap | 26, 3b6eff2 |
| Utilization after routing | at most 70% (floorplan check) | 51.8% of the core in cells, taps and SRAMs | 26, 3b6eff2 |
| Power, bench workload at tt | | 171.3 mW (an estimate: SRAM power from the typical Liberty and 8 mW each) | 26, 3b6eff2 |
| Antennas | none | none (run 18: 3 nets into SRAM input pins) | 26, 3b6eff2 |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | met at every corner (run 14: 10 slew pins and 132.8 fF at a read data pin) | 26, 3b6eff2 |
| LVS | clean | clean | 26, 3b6eff2 |
| DRC | clean | clean (3,147 s) | 26, 3b6eff2 |
| Signals on met1 to met4, met5 power only | | routed on met1 to met4, met5 carries the straps only | 26, 3b6eff2 |
| Scan chains | 8, 7 on clk and 1 on pclk | 1,990 or 1,991 flops on each clk chain and 86 on pclk, each chain crossing each SRAM row once, long hops buffered; the shift simulation of the final netlist loses no bit (14,019 flops) | 26, 3b6eff2 |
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
| Bench, coverage, mutants on the patched RTL | as the base | 16 of 16 bench items, 99.86% lines, 99.55% branches, 27 of 30 and 19 of 20 mutants (sign-off's function checks in run 27's whole run; 99.73%, 99.09% and 20 of 20 at 3654f25) | 27, c441650 |
| Cells added or moved | <= 250 | 70 added by sign-off's count and by the project's comparison, none moved, removed or resized, on run 26's final database; sign-off's frozen check and eco_cells goal pass | 27, c441650 |
| Clock tree | unchanged, new flops on existing leaves | 3,648 clock nets in base and ECO, no frozen clock_tree change; the two new flops on existing leaves (`clk_tree_0_3_3_0`, `clk_tree_0_3_7_1`); the base's clock miss at ss applies unchanged | 27, c441650 |
| Scan chains | new flops in existing chains | both new flops in chain 1; the shift simulation of the ECO netlist loses no bit (14,021 flops), and each of the five fault checks fails on its damaged input | 27, c441650 |
| Equivalence, frozen placement, antenna, crossings, clocks, IR | pass | pass | 27, c441650 |
| Setup and hold | as the base | setup +0.038 ns at ss, `u_window.state[10]` to the new register `read_ahead_reserve` (run 23: +0.019 ns); hold +0.027 ns at worst (ff) | 27, c441650 |
| Electrical | as the base | met at every corner | 27, c441650 |
| Routing, DRC, LVS | pass | pass (DRC 3,324 s); the whole run ends `SIGNOFF PASS rmap_target_eco: 32 passed; not applicable: levels, faults`, its record check within the limits of runs/signoff.csv | 27, c441650 |

The whole sign-off run of run 26 ran inside `make signoff` on the GDS of
the make chain at 3b6eff2 (DRC 3,147 s), passed all 31 checks that apply,
record included (against runs/signoff.csv), and ended in `SIGNOFF PASS
rmap_target`; of the own checks that followed in the same make, the scan
shift simulation, the four-state check of the final netlist and the
floorplan and utilization check passed, and the clock check passed at tt
and ff and failed at ss in both modes on the insertion delay (3.837 ns).
Run 26 gives the tool's lines. Run 25, with the same clock edits, failed
sign-off's parasitics check on a net that the hold round had left unrouted
(`clk_feed_1_net`); the hold round and the final stage now stop on any
connected net without a wire, a check seen to fail on run 25's database.

A stage on the routed database that stops on DRT-1231 is run again with the
named nets' wires removed (flow/run_again.sh), as seen on run 14's layout;
no stage met that stop in runs 18 to 26.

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
| `make test` | the CI test: sign-off of lock, design, bench, coverage and mutants, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | runs the Murphi models of the transaction window (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `global_route`, `route`, `route_repair`, `route_hold`, `final`, `gds` | the flow stages, each saved as a database under build/rmap_target; `route_repair` trims the clock branches and repairs on the routed parasitics, `route_hold` makes a second clock pass on the repair round's extraction (trim, and a feed for far late leaves), repairs hold on the extracted routes (a second time where a corner is within 0.02 ns) and clears the last antenna pins |
| `make views` | the hand-off views from the final database: GDS, LEF abstract, Liberty at ss, tt and ff (one session per corner), netlist, SPEF at each corner and SDC for each mode, under build/rmap_target/views; `make views-eco` writes the same from the ECO revision's final database under build/rmap_target_eco/views |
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

- The clock tree misses its insertion delay limit at ss: 3.837 ns against
  3.8 ns on sign-off's parasitics of run 26, at the registers behind the
  clock gate `u_regs.gen_range[6].gen_field[0]`; skew (0.525 ns), the tt
  and ff corners and clock-pin slew at tt meet their limits. The tree stage
  balances on global routes, and two passes change the tree on the routed
  layout: the repair round's trim and, from commit b93d827, a second pass
  in the hold round that trims again and splits drivers whose late leaves
  hang far from them (Tanigawa-RMAP Floorplan, section 6.4). Runs 24 to 26 showed their
  limit: every clock net that a pass changes is laid again by the router
  into a full layout and comes back longer, so part of each gain is paid
  back (run 25: the read-ahead SRAM clock pins came from 3.855 to 3.592 ns,
  but the registers on the split driver went from 3.80 to 3.846 ns; run 26:
  the gate's net slower after a trim under it, 3.776 to 3.837 ns). Keeping
  the routes of the nets above each split gave 3.824 ns (trial, run 25).
  The next step is to build the split drivers and the SRAM leaves' feeds
  into the tree stage, where the clock routes are made once. Until then the
  item stands in signoff/pending, and neither revision is signed off.
- The whole `make signoff` from a clean checkout: a clean clone building
  into a folder that began empty at commit 0663398, with the checkout laid
  anew at each later commit, reproduced the cached stage outputs bit for
  bit from synthesis through the detailed route (at 0663398), the repair
  round (at 15fb992, equal to run 24's) and the hold round and final stage
  (at c5d8c65, equal to run 26's; the GDS differs only in the stream's date
  fields). Its `make signoff` at c5d8c65 ended the base part with
  `SIGNOFF PASS rmap_target: 30 passed; not applicable: lock, frozen,
  levels, faults` and the same own-check results as run 26 (the clock
  check fails at ss); its ECO part was still running when this README was
  written. So no `make signoff` has yet ended with every check passing.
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
  every corner; in run 26 the final stage's setup at ss (+0.134 ns) and
  hold at ff (+0.028 ns) equal sign-off's to the picosecond, and its setup
  at tt is 81 ps under sign-off's (3.332 against 3.414 ns).
- CI (`.ci/run`) passed from a clean clone with an empty HOME at a33fede
  in 988 s (16.5 min), with coverage and mutants; the later commits change
  only documents, runs/, signoff/pending and a comment in the hold round's
  script, which CI does not run.
