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

![Routed design](runs/img/14_routed.png)

The picture shows the routed design of run 14: the staging SRAM row in the
north, the read-ahead row in the south, and the logic in the central region
between them, with the SpaceFibre pins on the west edge and the AXI4 pins on
the east edge. The grey lines are the met5 supply straps.

**Neither revision is signed off.** The base revision of run 14 (flow at
commit 4a9988f) is routed clean, streamed to GDS and taken through the whole
sign-off run, which passes 26 of its checks and ends in SIGNOFF
FAIL. Setup at ss misses by 0.90 ns on the admission path into
`a1_access`, every other mode and corner meets setup, and hold is met
everywhere. The RTL
change of run 15 (commit c5d7a8c) shortens that path, and its layout meets
setup on every endpoint at global route. That layout has not been routed
yet, so the present RTL has no sign-off run of its own. The
functional change (ECO) revision is built as a layout patch on run 13's
base database (run 16), where equivalence, frozen placement and routing
pass and it misses the same items as that base. The hand-off views build
with `make views` (checked on run 13's database). Every open item stands
in signoff/pending with its figure, cause and attempts.

## Targets and results

Each figure names the run (runs/) and the commit that made it. Figures of
run 14 come from the whole sign-off run on its GDS, with parasitics
extracted by sign-off, unless the row says otherwise.

### Base revision

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Core clock setup at ss_100C_1v60, func | WNS >= 0 at 13.333 ns | -0.90 ns, `u_admit.pick[0]` to `a1_access`, 5 endpoints; tt, ff and shift met | 14, 4a9988f |
| Same, with the admission change | WNS >= 0 | +0.007 ns after repair on global routes, -0.07 ns after the antenna diodes (not routed further) | 15, f3529ed |
| Hold, func and shift | WNS >= 0 | met at every corner: +0.18 ns at ss, +0.05 ns at tt, +0.02 ns at ff | 14, 4a9988f |
| Clock insertion delay at ss | <= 3.8 ns | 4.30 ns to the latest sink on sign-off's parasitics (4.09 ns at the tree stage on global routes; run 13: 4.43 ns) | 14, 4a9988f |
| Clock skew at ss, tt, ff | <= 0.7 ns | 1.17 ns at ss, 0.54 ns at tt, 0.32 ns at ff on sign-off's parasitics (0.73, 0.35, 0.20 ns at the tree stage; run 13: 1.55, 0.80, 0.43 ns) | 14, 4a9988f |
| Clock-pin slew at tt | <= 150 ps | 451 ps at `range_base[105]`, 600 of 13,939 pins over | 14, 4a9988f |
| Global route overflow | 0 | 0 | 14, 4a9988f |
| Detailed route | no violation | none after twelve iterations (63 min at 8 threads), and sign-off's routing check passes | 14, 4a9988f |
| Static IR drop per rail | <= 3% | 0.43% on VPWR and on VGND, fed at both ends of every met5 strap | 14, 4a9988f |
| Utilization after routing | at most 70% (floorplan check) | 51.4% of the core in cells, taps and SRAMs | 14, 4a9988f |
| Power, bench workload at tt | | 169 mW (an estimate: SRAM power from the typical Liberty and 8 mW each) | 14, 4a9988f |
| Antennas | none | 209 nets over the ratio, the worst 629.8 against 400 on met3 | 14, 4a9988f |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | 10 pins over 1 ns of slew at ss (scan inputs, 1.73 ns at worst); `dout1[19]` of `u_read_ahead_sram_1` at 132.8 fF with eleven antenna diodes | 14, 4a9988f |
| LVS | clean | clean | 14, 4a9988f |
| DRC | clean | clean | 14, 4a9988f |
| Signals on met1 to met4, met5 power only | | routed on met1 to met4, met5 carries the straps only | 14, 4a9988f |
| Scan chains | 8, 7 on clk and 1 on pclk | 1,979 flops on each clk chain and 86 on pclk, each chain crossing each SRAM row once; the shift simulation of the final netlist loses no bit | 14, 4a9988f |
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
| Cells added or moved | <= 250 | 61 added (35 logic, 5 repair buffers, 21 diodes; 40 by sign-off's count), none moved, on run 13's base | 16, 7b4c3b2 |
| Clock tree | unchanged, new flops on existing leaves | 2,300 clock nets unchanged; the two new flops on existing leaves | 16, 7b4c3b2 |
| Scan chains | new flops in existing chains | both new flops in chains; the shift simulation of the ECO netlist loses no bit (13,941 flops) | 16, 7b4c3b2 |
| Equivalence, frozen placement, routing | pass | pass on run 13's base (run 16) | 16, 7b4c3b2 |
| Setup and hold at ss | as the base | -0.69 ns setup, the base's path; hold as the base (run 16, on run 13's base) | 16, 7b4c3b2 |

The whole sign-off run of run 14 (`make signoff`, about two hours with the
detailed route) passes lock, design, size, structure, bench, coverage,
mutants, crossings, equivalence, the RTL comparison, gate simulation on
both netlists, placement, macros, grid, routing, power, IR drop, DRC, LVS,
corners, parasitics, SDC, constraints, exceptions and goals. Antenna,
slack, clocks and electrical stay open, and record failed because
runs/signoff.csv lacked nine figures and the cell area had moved, so it
ended in SIGNOFF FAIL; runs/signoff.csv was then renewed by `signoff run
--only ... --record` on the same layout. Of the project's own checks, the
scan shift simulation and the four-state check pass, the clock check fails
at ss (insertion delay and skew) and at tt (pin slew), and the floorplan
check fails on diodes at two SRAM read pins and on the scan output gating
it reads (run 14 gives the full lists).

The ECO revision's layout was built on run 13's base (run 16). On run 14's
base its detailed route stopped on two pins without an access point
(DRT-1231) on nets that it had not touched, and the retry routed the whole
block again and was stopped, so the ECO revision has no layout on the
present base.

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
| `make synth`, `floorplan`, `place`, `cts`, `global_route`, `route`, `final`, `gds` | the flow stages, each saved as a database under build/rmap_target |
| `make views` | the hand-off views from the final database: GDS, LEF abstract, Liberty at ss, tt and ff (one session per corner), netlist, SPEF at each corner and SDC for each mode, under build/rmap_target/views |
| `make feed-points` | writes the static-drop feed points from the floorplan database, which sign-off compares with signoff/rmap_target.feeds.toml |
| `make scan-sim`, `make check-clock` | the scan shift simulation of the final netlist and the clock tree measure at every corner and mode |
| `make xcheck`, `make xcheck-final` | four-state simulation after reset of the synthesized and of the routed netlist |
| `make check-utilization` | the floorplan check, with the utilization of cells and SRAMs over the core, on the final database |
| `make signoff` | builds the GDS, runs `signoff run` in both modes at all three corners, then every check above on the final views |
| `make eco-sources`, `make eco-bench` | apply eco/rtl.patch and eco/tb.patch to copies under build/eco/src, and run the ECO revision's bench: the base runs and the runs of the read-reserve rule |
| `make eco-synth`, `make eco-signoff-function` | synthesize the patched RTL under build/eco/synth, and run sign-off's bench, coverage and mutants on the ECO revision |
| `make eco`, `make eco-checks`, `make eco-check-faults` | build the ECO revision's layout from the base's final database (new logic synthesized alone, placed and routed with every other cell locked), check cells added or moved, the clock tree, the new flops' leaves and the chains, and show each check failing on a damaged copy |

`NUM_THREADS` (default 8) fixes the thread count of the flow, so that runs
repeat exactly. A stage is rebuilt when the content of its inputs changes.

## Open items

Open items stand in signoff/pending with their figures, causes and the
attempts made. In short:

- Setup of the base layout misses by 0.90 ns at ss on the admission path.
  The RTL change of run 15 meets setup at global route, and its layout
  still has to be routed, repaired and signed off.
- The clock tree misses its insertion delay limit at ss. The pin sits at
  the southwest corner and the farthest flops are about 4.5 mm away, and a
  clkbuf_16 stage at ss costs about 0.5 ns for each millimetre of wire that
  it drives, so the tree's structure alone needs about 3.3 ns before any
  balancing (floorplan document, section 6.2). The slowest branch of run 14
  is the south tree, whose head and repeater drive 750 um each.
- The repair round on the routed design (routed extraction that equals
  sign-off's, repair of slew, setup and hold at every corner, incremental
  routes and antenna rounds) ran on run 13's layout in three hours and
  mended hold and antennas there, but left setup 0.17 ns worse and more
  pins over the slew limit after rerouting 8,455 nets (run 17). Its second
  version, which reroutes only the nets of the cells that repair changes,
  now stands in the make chain (the final views come from its output); its
  run on run 13's layout had not ended, so it has no figures yet. Run 14's
  final views came from the routed database without it, so its antenna
  nets and slew pins stand.
- The antenna repair at global route puts diodes on the SRAM read data
  nets when it is let at them, which loads `dout1[19]` of
  `u_read_ahead_sram_1` with 133 fF and a fanout of 12, and the scan input
  of chain 6 still drives 2.4 mm unbuffered.
- The four mutants that survive are named with the reading of the
  specification that frees them: mutant 25 (which entry, and so which AXI
  ID, a later command gets, interface specification section 4.2), mutant
  29 (`apb_ready` when `apb_sel` falls early, outside APB3, section 7.1),
  and mutants 28 and 95, which change no port (specification section 11.4).
- The Murphi models (`make model`) pass; zero-length writes without a reply,
  which the RTL gives an entry, are outside them.
- The flow's own extraction used the platform's rules and via values, which
  read setup 0.44 ns better than sign-off on run 13's layout. The repair
  round extracts with the kit's rules and cut resistances, which give
  sign-off's figures exactly; the routed stage of run 14 still used the
  platform's.
- CI (`.ci/run`) passed from a clean clone with an empty HOME at 27ca1cf,
  with the admission change and the repair round in the chain, in 715 s.
