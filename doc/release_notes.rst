=====================================
Tanigawa-RMAP Release Notes, 1.0
=====================================

**Status.** Release 1.0 hands over both revisions of the block, the base
and the functional change (ECO), as the repository at the commit that adds
this note. Neither revision is signed off: both pass ``signoff run``, but
the block's clock insertion-delay limit at ss (3.8 ns) is missed by the
project's clock check on their shared tree, and that item stands open in
signoff/pending. ``signoff run --release`` was therefore not run on either
configuration.

1 Contents
==========

- RTL (rtl/) of the base revision: the RTL frozen at commit c5bfb9f with the
  admission change of commit c5d7a8c (run 15).
- The ECO revision as patches (eco/rtl.patch, eco/tb.patch) with its ECO
  layout script (eco/), which lays the change on the base's final database.
- The flow (flow/, constraints/), which rebuilds both layouts with ``make
  signoff``; no layout, netlist, parasitics or log file is in the
  repository.
- The hand-off views, built by ``make views`` and ``make views-eco`` from
  each revision's final database: GDS, LEF abstract, Liberty at
  ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the final netlist, SPEF at
  each corner and SDC for each mode (PASS 11 views each, on runs 26 and
  27).
- The Tanigawa-RMAP Specification, Interface Specification, Floorplan,
  Integration Notes and Design Review, and the run records (runs/).

2 Results
=========

Base revision, run 26 (flow at commit 3b6eff2, from run 24's repair round,
which a clean clone reproduced bit for bit):

- ``SIGNOFF PASS rmap_target: 31 passed; not applicable: frozen, levels,
  faults``: setup +0.134 ns at ss, hold +0.028 ns at ff, DRC and LVS clean
  (DRC 3,147 s), no antenna net, IR drop 0.44%, 171.3 mW at tt *(est.)*.
- Own checks in the same make: the scan shift simulation (8 chains, 14,019
  flops), the four-state check of the final netlist and the floorplan and
  utilization check (51.8%) passed; the clock check passed at tt and ff and
  failed at ss on the insertion delay, 3.837 ns at ``range_base[243]``
  against 3.8 ns (skew 0.525 ns, met).

ECO revision, run 27 (the ECO script of commit c441650 on run 26's final
database, in the same make):

- ``SIGNOFF PASS rmap_target_eco: 32 passed; not applicable: levels,
  faults``: 70 cells added and none moved (frozen check and eco_cells
  goal), setup +0.038 ns at ss, hold +0.027 ns at ff, DRC and LVS clean.
- Own ECO checks: 70 cells added, none moved, the 3,648 clock nets
  unchanged, both new flops on existing leaves and in chain 1; the shift
  simulation of the ECO netlist (8 chains, 14,021 flops) passed, and each
  fault check failed on its damaged input as it should.
- It keeps the base's clock tree, so the base's clock item applies to it.

The figures and tool lines are in runs 26 and 27, and the
README's tables give every target beside its figure, run and commit.

3 Open
======

- Clock insertion delay at ss, both revisions (signoff/pending). The tree
  stage balances on global routes; the passes that change the tree on the
  routed layout make the router lay each changed clock net again, and those
  nets come back longer (runs 25 and 26). The next step is to build the
  split drivers and the read-ahead SRAM leaves' feeds into the tree stage.

4 Not run
=========

- ``signoff run --release``, on either configuration: an item is open.
- A ``make signoff`` from a clean checkout that ends with every check
  passing. A clean clone reproduced every stage through run 26's final
  database bit for bit (the GDS differs only in the stream's date fields),
  and its ``make signoff`` gave the base's verdicts of run 26 (sign-off
  passes, the clock check fails at ss); its ECO part had not ended when
  this note was written.
- Any measurement of the SRAMs at ss or ff: the kit gives only a typical
  view, so paths, power and IR figures that touch the SRAMs are estimates
  (marked *(est.)* in the Integration Notes).
- No silicon exists; every figure comes from the tools named in the run
  records.
