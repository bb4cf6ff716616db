=================================
21 ECO layout on run 20's base
=================================

This run lays the ECO revision on run 20's final database with the ECO
script of commit c441650, which places the new flops by their data cone,
joins leaves and chains before repair, moves far taps onto buffers beside
the base drivers and repairs setup by sizing the new cells only. On run 18's
first final database these changes had taken the ECO from -0.28 ns to
+0.089 ns of setup at ss and from 21 slew and 3 load misses to none; a
buf_2 tap buffer there kept one base net over the antenna ratio, so the tap
buffer is now a buf_6.

Layout
------

::

   eco_patch: 33 gates and 2 flops written to build/rmap_target_eco/eco_edits.tcl.tmp
   eco_layout: cfg_read_reserve$_DFFE_PN1P_ on leaf clk_tree_0_3_3_0_net of clk, 65.2 um from its buffer
   eco_layout: read_ahead_reserve$_DFF_PN0_ on leaf clk_tree_0_3_7_1_net of clk, 38.9 um from its buffer
   eco_layout: 70 cells added, wires of 48 nets removed
   eco_layout: antenna round 1, 1 changed nets over the ratio: net9549
   eco_layout: antenna round 2, 0 changed nets over the ratio:
   final slow    setup  -0.137 ns  hold   0.141 ns  slew   0  cap   0

.. image:: img/21_eco_routed.png

The project's ECO checks pass, and each fails on its damaged input:

::

   eco_compare: 71 cells added, 0 moved, 0 removed, 0 resized (71 of at most 250)
   eco_compare: 3535 clock nets in the base, 3535 in the ECO, 2 new flops
   scan_sim: PASSED 8 chains, 14021 flops
   eco-check-faults: moved_cells fails as it should: eco_compare: FAIL 371 cells added, moved, removed or resized, over the limit of 250

Sign-off
--------

The whole sign-off run of the ECO configuration passed 30 checks,
electrical, antenna, frozen and equivalence among them, and failed slack
on one endpoint:

::

   FAIL  slack        41 of 42 items passed, 531 s
           fail setup/func/ss_100C_1v60: -0.13728 ns (at least 0), u_window.state[10]$_DFFE_PN0P_/Q to read_ahead_reserve$_DFF_PN0_/D; 1 of 28538 endpoints miss, by 0.1373 ns in all
   PASS  electrical   19 of 19 items passed, 524 s
   PASS  antenna      1 of 1 items passed, 235 s
   PASS  frozen       7 of 7 items passed, 540 s

The launching flop's clock arrives at 4.00 ns at ss, below ``clk_tree_2``,
whose leaves run 20's clock feed made about 0.2 ns later (run 20), while
the new register sits on a west leaf. The pending rows of run 19 for
electrical and antenna were taken out before the run, and the slack row
carries this run's figure; since the run read signoff/pending at its
start, slack stands as failed, not open. The run ended:

::

   PASS  routing      6 of 6 items passed, 964 s
   PASS  lvs          10 of 10 items passed, 1662 s
   PASS  drc          3 of 3 items passed, 2923 s
   FAIL  record       18 of 19 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_cells
   SIGNOFF FAIL rmap_target_eco (not signed off): 30 passed; failed: slack, record; not applicable: levels, faults

The ECO revision is not signed off. runs/signoff.csv keeps run 19's ECO
figures and has no eco_cells row; no --record run of the ECO configuration
was made.
