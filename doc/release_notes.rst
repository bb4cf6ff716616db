=====================================
Tanigawa-RMAP Release Notes, 1.0
=====================================

**Status.** Release 1.0 hands over both revisions of the block, the base
and the functional change (ECO), as the repository at the commit that adds
this note. Both revisions are signed off. The base revision (run 28) and
the ECO revision (run 29) each pass the whole sign-off run and every own
check, and ``signoff run --release`` on each configuration ends in
``SIGNOFF PASS``. ``make signoff`` from a clean checkout at commit 792b825
(run 30) took both revisions to GDS (the base's stages were up to date
from earlier checkouts with the same inputs; the ECO was laid anew), passed
both sign-off runs and every own check, and ``make views views-eco`` then
wrote the hand-off views of both.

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
  (PASS 11 views each, on runs 28 and 29, and again on run 30).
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
- Run 30, the same clone with its checkout laid anew at 792b825: make
  found every base stage up to date, and ``make signoff`` ended the base
  part with ``SIGNOFF PASS rmap_target: 30 passed; not applicable: lock,
  frozen, levels, faults`` and every own check passing.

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
  clock check on this layout (``make eco-check-clock``, first run by hand)
  reads 3.792 ns at ss and passes at every corner and mode.
- ``signoff run signoff/rmap_target_eco.toml --release`` on the same
  database (``make release-eco``'s command, at 9b731c1): ``SIGNOFF PASS
  rmap_target_eco: 32 passed``, release bars applied.
- Run 30, in the clean clone at 792b825: ``make signoff`` laid the ECO
  anew with the script of 9b731c1 (final DEF and netlist equal to run 29's
  byte for byte), and ended the ECO part with ``SIGNOFF PASS
  rmap_target_eco: 31 passed; not applicable: lock, levels, faults`` (setup
  +0.046 ns, 70 cells added, DRC 2,213 s) and every ECO check passing,
  ``make eco-check-clock`` included; the make ended with status 0.

Release bars: ``signoff run --release`` on both configurations in the
project's build folder at commit c6012b5 (the commit of run 30's record,
whose flow, ECO script and sign-off configurations equal 792b825's):
``SIGNOFF PASS rmap_target: 31 passed; not applicable: frozen, levels,
faults`` and ``SIGNOFF PASS rmap_target_eco: 32 passed; not applicable:
levels, faults``.

Hand-off views: ``make views`` and ``make views-eco`` wrote PASS 11 views
each, from runs 28 and 29 in the project's build folder and again from
run 30 in the clean clone, with equal netlists, LEF abstracts, Liberty
views (ss and ff compared) and func mode SDC.

The figures and tool lines are in runs 28, 29 and 30, and the README's
tables give every target beside its figure, run and commit.

3 Open
======

Nothing is listed in signoff/pending. Left weak: the clock insertion
delay at ss is met by 10 ps (3.790 ns) with 117 sinks within 50 ps of the
limit, and the ECO's setup by 0.046 ns.

4 Not run
=========

- A ``make signoff`` in a build folder that began empty at the release
  commit: the clean clone's folder began empty at 0663398, and make rebuilt
  only the stages whose inputs changed since (run 30).
- ``signoff run --release`` in the clean clone; it ran in the project's
  build folder on both configurations, last at commit c6012b5.
- Any measurement of the SRAMs at ss or ff: the kit gives only a typical
  view, so paths, power and IR figures that touch the SRAMs are estimates
  (marked *(est.)* in the Integration Notes).
- No silicon exists; every figure comes from the tools named in the run
  records.
