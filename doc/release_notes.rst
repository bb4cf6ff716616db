=====================================
Tanigawa-RMAP Release Notes, 1.0
=====================================

**Status.** Release 1.0 hands over both revisions of the block, the base
and the functional change (ECO), as the repository at the commit that adds
this note. The base revision is signed off: run 28 passes the whole
sign-off run and every own check in ``make signoff``, and ``signoff run
--release`` on its configuration ends in ``SIGNOFF PASS``. The ECO
revision of run 29 passes the whole sign-off run and its own checks, and
``signoff run --release`` on its configuration ends in ``SIGNOFF PASS``;
it was built in the project's own build folder only, since the clean
checkout's ``make signoff`` ran an earlier ECO script, which missed setup
on this base.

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
  ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (each in a session of its
  own corner), the final netlist, SPEF at each corner and SDC for each mode
  (PASS 11 views each, on runs 28 and 29).
- The Tanigawa-RMAP Specification, Interface Specification, Floorplan,
  Integration Notes and Design Review, and the run records (runs/).

2 Results
=========

Base revision, run 28 (flow at commit be684c9, from run 24's repair round):

- ``SIGNOFF PASS rmap_target: 31 passed; not applicable: frozen, levels,
  faults``: setup +0.095 ns at ss, hold +0.031 ns at ff, DRC and LVS clean
  (DRC 3,264 s), no antenna net, IR drop 0.44%, 171.3 mW at tt *(est.)*.
- Own checks in the same make, all passed: the scan shift simulation (8
  chains, 14,019 flops), the four-state check of the final netlist, the
  clock check at every corner and mode (insertion delay 3.790 ns at ss
  against 3.8 ns, skew 0.478 ns) and the floorplan and utilization check
  (51.8%).
- ``signoff run signoff/rmap_target.toml --release`` on the same database
  (``make release-base``'s command, at commit c935440, whose flow equals
  be684c9): ``SIGNOFF PASS rmap_target: 31 passed``, release bars applied.
- A clean clone (its checkout laid anew at be684c9, building into a folder
  that began empty at commit 0663398) rebuilt the hold round and the final
  stage with the same SHA-256 as run 28's, and its ``make signoff`` ended
  the base part with ``SIGNOFF PASS rmap_target: 30 passed; not applicable:
  lock, frozen, levels, faults`` (the lock is compared only inside the
  project's workspace) and every own check passed.

ECO revision, run 29:

- The ECO script of commit c441650, laid on run 28's base, put the new
  register ``read_ahead_reserve`` on its nearest clock leaf and missed
  setup by 0.019 ns at ss (the clean clone's sign-off run: ``SIGNOFF FAIL
  rmap_target_eco``, slack). The script of commit 9b731c1 puts each new
  register on the latest leaf of its clock within 100 um.
- With it (``make eco``, ``make eco-signoff``, ``make eco-checks`` at
  9b731c1): ``SIGNOFF PASS rmap_target_eco: 32 passed; not applicable:
  levels, faults``: 70 cells added and none moved (frozen check and
  eco_cells goal), setup +0.046 ns at ss, hold +0.031 ns at ff, DRC and
  LVS clean (DRC 2,026 s).
- Own ECO checks: 71 cells added by the project's comparison (one antenna
  diode more than sign-off counts), none moved, the 3,648 clock nets
  unchanged, both new flops on existing leaves and in chain 1; the shift
  simulation of the ECO netlist (8 chains, 14,021 flops) passed, and each
  fault check failed on its damaged input as it should. The project's
  clock check, run by hand on this layout, reads 3.792 ns at ss.
- ``signoff run signoff/rmap_target_eco.toml --release`` on the same
  database (``make release-eco``'s command, at 9b731c1): ``SIGNOFF PASS
  rmap_target_eco: 32 passed``, release bars applied.

The figures and tool lines are in runs 28 and 29, and the README's tables
give every target beside its figure, run and commit.

3 Open
======

Nothing is listed in signoff/pending. Left weak: the clock insertion
delay at ss is met by 10 ps (3.790 ns) with 117 sinks within 50 ps of the
limit, and the ECO's setup by 0.046 ns.

4 Not run
=========

- A ``make signoff`` from a clean checkout with the ECO script of 9b731c1.
- Any measurement of the SRAMs at ss or ff: the kit gives only a typical
  view, so paths, power and IR figures that touch the SRAMs are estimates
  (marked *(est.)* in the Integration Notes).
- No silicon exists; every figure comes from the tools named in the run
  records.
