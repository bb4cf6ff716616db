===============================================
32 ECO layout that keeps the base's clock wires
===============================================

The ECO was laid again on run 28's final database (release 1.0's base) with
the trunks no longer routed again, at four threads, into a build folder of
its own, and its whole sign-off run and own checks were run on it.

Cause
-----

An incremental route of run 28's final database with no net changed (fill
removed, ``global_route -start_incremental`` and ``-end_incremental``, then
the detailed route) reported::

   [INFO DRT-0199]   Number of violations = 303.
   Metal Spacing       21      9    273

Of those markers, 285 name one trunk alone (``clk_spine_r1_net`` 94,
``clk_south_r1_net`` 93, ``clk_south_head_net`` 80, ``clk_root_net`` 18).
The router reads a routed wire back at its layer's default width, not at
its rule's, so the trunks' staggered double-width runs look too close
together. From its fourth iteration it ripped the five trunks up and laid
them again, and left ``clk_spine_r1_net`` and ``clk_south_head_net`` open
at ``clk_south_head/X`` without any DRT-0206, as run 18's repair round had.
Its writer also removes every wire and writes it back, which gives the
trunks' default-width pieces at their pins the rule's width. Taking the
rule off the trunks for the route left 11 violations, and only the trunks
changed.

Fix
---

Around each detailed route on a routed database the wires that must stay
are held (``hold_wires`` in ``flow/route_common.tcl``): each trunk becomes
a special net with its wire detached and a special-wiring copy of its
shapes left as an obstacle, and every other held net loses its guides, so
that the router neither rips it up nor routes it. The ECO holds the clock
nets, keeps new cells off their li1 and met1 shapes while they are
legalized, routes incrementally with ``-allow_congestion`` (without it,
``-end_incremental`` removes the wire of every net that crosses an
overflowed cell), and ends by checking that the trunks are whole and that
no connected net lacks a wire. Holding every net left 104 violations after
14 iterations (new cells legalized under held met1 wires), so only the
clock nets are held. The final stage routes a trunk again only when it is
open (a new connectivity check of wires and pins, ``open_nets``).

``scripts/eco_compare.py`` now compares the wires of every clock net of the
base with the ECO's and fails on any difference; its damaged copy (one
segment of ``clk_root_net`` moved) fails as it should::

   eco-check-faults: moved_wire fails as it should: ... clk_root_net differs from the base: 1 segment added and 1 lost

Results
-------

::

   eco_compare: 3646 of 3646 clock nets keep the base's wires, 2 leaves take new flops
   eco_compare: 158 of 86363 other nets with the base's pins and cells have other wires
   XCHECK PASS
   scan_sim: PASSED 8 chains, 14021 flops
   check_clock: PASSED (ss, tt and ff, func and shift)
   SIGNOFF FAIL rmap_target_eco (not signed off): 30 passed; failed: ir, rebuilt; not applicable: levels, faults

The table below compares release 1.0's ECO (run 29) with this layout.

=============================  ===============  ===============
Figure                         Run 29           Run 32
=============================  ===============  ===============
Clock nets with other wires    8 (+2 leaves)    0 (+2 leaves)
Trunk nets laid again          5                0
Other nets with other wires    168              158
Setup at ss (sign-off)         +0.046 ns        +0.051 ns
Hold (sign-off)                +0.031 ns        +0.031 ns
Cells added (sign-off)         70               70
=============================  ===============  ===============

In the whole sign-off run, frozen, routing, DRC, LVS, slack, clocks,
electrical and antenna pass. ``ir`` and ``rebuilt`` fail because they read
the feed points committed for the new grid (commit 87f8f16), which release
1.0's base does not have; they are not findings on this layout.

The base's final stage, run on a copy of run 28's hold round, now leaves
every wire as it was (run 28's own final stage changed two clock nets) with
the same timing (``final slow setup 0.095 ns hold 0.342 ns``). With
``clk_south_r1_net``'s wire removed it reports the open trunk and routes it
again, and with a signal net's wire removed it stops
(``final: 1 connected nets have no wire: net1503``).

Not checked or still open
-------------------------

- The floorplan check now run on the ECO (``make eco-check-utilization``)
  fails ``scan_balance``: both new flops are in chain 1, which then holds
  1,992 flops against 1,990, more than one apart. Run 29's ECO fails the
  same way; no check read it before.
- The repair and hold rounds of the base still route the trunks again.
- Holding rests on two behaviours of the router read in its source: a net
  without guides is never ripped up, and special nets are not written
  back. New routes near a held trunk are kept to the foundry spacing, not
  the trunk's double spacing.
- No make target exercises the final stage's open-trunk path; it was shown
  by the experiments above.
