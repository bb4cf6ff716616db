=================================
27 ECO layout on run 26's base
=================================

``make signoff`` of run 26 went on, after the base and its own checks, to
``make eco-signoff`` and ``make eco-checks``: the ECO script of commit
c441650, unchanged, laid the ECO revision on run 26's final database
(ECO_NUM_THREADS 4), and the ECO configuration's whole sign-off ran on it
(without ``--record``, so its record check compared with runs/signoff.csv).

Layout
------

::

   eco_patch: 33 gates and 2 flops written to build/rmap_target_eco/eco_edits.tcl.tmp
   eco_layout: cfg_read_reserve$_DFFE_PN1P_ on leaf clk_tree_0_3_3_0_net of clk, 65.2 um from its buffer
   eco_layout: read_ahead_reserve$_DFF_PN0_ on leaf clk_tree_0_3_7_1_net of clk, 38.9 um from its buffer
   eco_layout: 70 cells added, wires of 48 nets removed
   eco_layout: antenna round 1, 0 changed nets over the ratio:
   final: every connected net has a wire
   final slow    setup   0.038 ns  hold   0.328 ns  slew   0  cap   0
   final typical setup   3.333 ns  hold   0.088 ns  slew   0  cap   0
   final fast    setup   4.228 ns  hold   0.027 ns  slew   0  cap   0

.. image:: img/27_eco_routed.png

Sign-off
--------

::

   PASS  frozen       7 of 7 items passed, 663 s
   PASS  slack        42 of 42 items passed, 669 s
   PASS  lvs          10 of 10 items passed, 2078 s
   PASS  drc          3 of 3 items passed, 3324 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rmap_target_eco: 32 passed; not applicable: levels, faults

Setup +0.038 ns at ss (``u_window.state[10]`` to the new register
``read_ahead_reserve``), hold +0.027 ns at ff, 70 cells added (eco_cells),
cell area 952,965 um2, power 171.2 mW, IR drop 0.44%.

The project's comparison now counts 70 cells added too, none moved,
removed or resized, and finds the clock nets unchanged:

::

   eco_compare: 70 cells added, 0 moved, 0 removed, 0 resized (70 of at most 250)
   eco_compare: 3648 clock nets in the base, 3648 in the ECO, 2 new flops
   eco_compare: PASS

The ECO keeps the base's clock tree, so the base's clock item (3.837 ns at
ss, run 26) applies to this revision unchanged.
