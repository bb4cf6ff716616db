=================================
23 ECO layout on run 22's base
=================================

This run lays the ECO revision on run 22's final database with the ECO
script of commit c441650, unchanged since run 21, by ``make eco``
(ECO_NUM_THREADS 4), and then runs the ECO configuration's whole sign-off
with ``--record`` and ``make eco-checks``. Before the sign-off the two ECO
rows of signoff/pending were taken out: the slack row, because the layout's
own figure was positive, and the record row, because a ``--record`` run
writes the eco_cells figure that the record check of run 21 had missed.

Layout
------

::

   eco_patch: 33 gates and 2 flops written to build/rmap_target_eco/eco_edits.tcl.tmp
   eco_layout: cfg_read_reserve$_DFFE_PN1P_ on leaf clk_tree_0_3_3_0_net of clk, 65.2 um from its buffer
   eco_layout: read_ahead_reserve$_DFF_PN0_ on leaf clk_tree_0_3_7_1_net of clk, 38.9 um from its buffer
   eco_layout: 70 cells added, wires of 48 nets removed
   eco_layout: antenna round 1, 1 changed nets over the ratio: net9432
   eco_layout: antenna round 2, 0 changed nets over the ratio:
   final slow    setup   0.019 ns  hold   0.184 ns  slew   0  cap   0
   final typical setup   2.895 ns  hold   0.065 ns  slew   0  cap   0
   final fast    setup   3.910 ns  hold   0.045 ns  slew   0  cap   0

.. image:: img/23_eco_routed.png

The project's ECO checks pass, and each fails on its damaged input:

::

   eco_compare: 71 cells added, 0 moved, 0 removed, 0 resized (71 of at most 250)
   eco_compare: 3535 clock nets in the base, 3535 in the ECO, 2 new flops
   eco_compare: PASS
   scan_sim: PASSED 8 chains, 14021 flops
   eco-check-faults: moved_cells fails as it should: eco_compare: FAIL 371 cells added, moved, removed or resized, over the limit of 250
   eco-check-faults: stray_clock fails as it should: eco_compare: FAIL new flop read_ahead_reserve$_DFF_PN0_ is clocked by eco_stray_clock, no clock net of the base
   eco-check-faults: other_leaf fails as it should: eco_compare: FAIL clock net clk_tree_0_3_0_0_net lost ['cfg_key[0]$_DFFE_PN0P_/CLK']
   eco-check-faults: unstitched_flop fails as it should: scan_sim: FAIL 1 of 8 chains lost bits
   eco-check-faults: base_chain_report fails as it should: scan_sim: FAIL the netlist has 14021 scan flops and the chains hold 14019

Sign-off's frozen check counts 70 cells added (its eco_cells figure); the
project's comparison counts 71, one more than sign-off, as in run 21.

Sign-off
--------

``signoff run signoff/rmap_target_eco.toml --record`` (build/signoff/
full-rmap_target_eco), beside run 22's own checks and, later, run 24's
repair round:

::

   PASS  frozen       7 of 7 items passed, 616 s
   PASS  slack        42 of 42 items passed, 727 s
   PASS  lvs          10 of 10 items passed, 2116 s
   PASS  drc          3 of 3 items passed, 3516 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rmap_target_eco: 31 passed; not applicable: levels, faults, record

==============================  ======================  =====================
Figure (sign-off)               This run                Run 21
==============================  ======================  =====================
Setup, func, ss                 +0.019 ns               -0.137 ns
Hold, worst (ff)                +0.045 ns               +0.049 ns (flow)
Cells added (eco_cells)         70                      71 (project's count)
Frozen: clock tree, placement   0 changes               0 changes
Power, workload at tt           170.9 mW
==============================  ======================  =====================

The worst setup path at ss is the one that missed in run 21,
``u_window.state[10]`` to the new register ``read_ahead_reserve``: with the
east quadrant no longer late (run 22), the launching flop's clock comes
earlier and the path meets by 19 ps. The record check did not compare in
this run, since ``--record`` wrote the figures; the next run of the ECO
configuration compares against them.

The ECO revision keeps the base's clock tree unchanged (sign-off's frozen
clock_tree item and the project's comparison both find no change), so the
base's clock rows of signoff/pending apply to it as well: by the rising
edge the read-ahead SRAM clock pins come at up to 4.062 ns at ss (run 22).
The project's clock check of commit 0a9cfd7 (rising edge), run afterwards
on the ECO layout with this run's sign-off parasitics (``make check-clock
CLOCK_DB=build/rmap_target_eco/6_final.odb``, logs under
build/rmap_target_eco), gives the base's figures with the two new sinks:

::

   check_clock: ss_100C_1v60 func clk     13951     16      3.314      4.062      3.609      0.748  u_pages.u_read_ahead_sram_2.u_macro/clk0
   check_clock: FAIL ss_100C_1v60 func: clk insertion delay 4.062 ns over 3.8 ns at u_pages.u_read_ahead_sram_2.u_macro/clk0
   check_clock: FAIL ss_100C_1v60 func: clk skew 0.748 ns over 0.7 ns
   check_clock: PASSED tt_025C_1v80 func
   check_clock: PASSED ff_n40C_1v95 func

(shift gives the same figures at each corner).
