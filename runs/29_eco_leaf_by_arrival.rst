=========================================================
29 ECO layout on run 28's base: the new register's leaf
=========================================================

The ECO script of commit c441650, unchanged, was laid on run 28's final
database twice: by ``make eco`` in the project's build folder, and inside
the clean clone's ``make signoff`` at be684c9 (ECO_NUM_THREADS 4 in both;
the clean clone's sign-off run read the same setup miss). The script was then changed so that each
new register takes a late clock leaf near it, and the layout was laid again.

Script of c441650 on run 28's base
----------------------------------

::

   eco_patch: 33 gates and 2 flops written to build/rmap_target_eco/eco_edits.tcl.tmp
   eco_layout: cfg_read_reserve$_DFFE_PN1P_ on leaf clk_tree_0_3_3_0_net of clk, 65.2 um from its buffer
   eco_layout: read_ahead_reserve$_DFF_PN0_ on leaf clk_tree_0_3_7_1_net of clk, 38.9 um from its buffer
   eco_layout: 70 cells added, wires of 48 nets removed
   final slow    setup  -0.019 ns  hold   0.342 ns  slew   0  cap   0
   final typical setup   3.342 ns  hold   0.117 ns  slew   0  cap   0
   final fast    setup   4.233 ns  hold   0.034 ns  slew   0  cap   0

The clean clone's sign-off run of this layout:

::

   FAIL  slack        41 of 42 items passed, 446 s

The worst path runs from ``u_window.state[10]`` (the base's own worst
startpoint) through the read-ahead free count's next state into the new
register ``read_ahead_reserve``:

::

   0.002    3.926 ^ u_window.state[10]$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
   ...
   0.099   15.893 v eco_reserve53/Y (sky130_fd_sc_hd__nor4_4)
   0.001   15.894 v read_ahead_reserve$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)
   0.003   16.837 ^ read_ahead_reserve$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
  -0.670   15.875   library setup time
          -0.019   slack (VIOLATED)

By the rising edge at ss on the flow's extraction, the startpoint's clock
comes at 3.739 ns and the new register's at 3.689 ns. In run 27 (on run 26's
base) the same path had +0.038 ns: run 28's clock pass made the launching
leaf (``clk_tree_2_0_2_6``, on ``clk_tree_2_0``'s net, which carries the
SRAM leaves' feed) 21 ps later, and the capturing side came earlier, since
``clk_tree_0_3``'s net no longer carries a feed. The script's setup round,
which sizes only the new cells, ended at its limit (``RSZ-0062``, 0.551 to
0.583 ns on placement estimates against its 0.8 ns margin). The paths that
start at ``read_ahead_reserve`` had 3.37 ns of setup slack and the hold of
its input 1.88 ns.

Fix
---

The script now reads the base's final extraction before any edit, takes
the rising-edge arrival at ss of every register leaf, and puts each new
register on the latest leaf of its clock within 100 um of it (the nearest
one where none is within reach). It stops when it reads fewer than 100
leaves (seen on its first try, which read none before timing was updated).

Script of 9b731c1 on run 28's base
----------------------------------

``make eco`` in the project's build folder, then ``make eco-signoff`` and
``make eco-checks`` (the ECO part of ``make signoff``, run as two makes):

::

   eco_layout: arrival read on 1387 clock leaves of clk
   eco_layout: cfg_read_reserve$_DFFE_PN1P_ on leaf clk_tree_0_3_0_1_net of clk, 71.0 um from its buffer, 3.651 ns at ss (nearest clk_tree_0_3_3_0_net)
   eco_layout: read_ahead_reserve$_DFF_PN0_ on leaf clk_tree_0_3_5_2_net of clk, 52.4 um from its buffer, 3.740 ns at ss (nearest clk_tree_0_3_7_1_net)
   eco_layout: 70 cells added, wires of 48 nets removed
   eco_layout: antenna round 1, 1 changed nets over the ratio: net9483
   eco_layout: antenna round 2, 0 changed nets over the ratio:
   eco_layout: 1 diodes added
   final slow    setup   0.046 ns  hold   0.343 ns  slew   0  cap   0
   final typical setup   3.339 ns  hold   0.117 ns  slew   0  cap   0
   final fast    setup   4.232 ns  hold   0.034 ns  slew   0  cap   0

Sign-off:

::

   PASS  slack        42 of 42 items passed, 408 s
   PASS  frozen       7 of 7 items passed, 422 s
   PASS  clocks       16 of 16 items passed, 645 s
   PASS  equiv        6 of 6 items passed, 649 s
   PASS  lvs          10 of 10 items passed, 1219 s
   PASS  drc          3 of 3 items passed, 2026 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rmap_target_eco: 32 passed; not applicable: levels, faults

Setup +0.046 ns at ss (``u_window.state[10]`` to ``read_ahead_reserve``),
hold +0.031 ns at ff, 70 cells added by sign-off's eco_cells count, cell
area 953,063 um2, power 171.2 mW, IR drop 0.44%, clock skew 0.480 ns.

.. image:: img/29_eco_routed.png

Own ECO checks:

::

   eco_compare: 71 cells added, 0 moved, 0 removed, 0 resized (71 of at most 250)
   eco_compare: 3648 clock nets in the base, 3648 in the ECO, 2 new flops
   eco_compare: new flop cfg_read_reserve$_DFFE_PN1P_ on leaf clk_tree_0_3_0_1_net of clk_tree_0_3_0_1 (clkbuf_16), 14 base registers
   eco_compare: new flop read_ahead_reserve$_DFF_PN0_ on leaf clk_tree_0_3_5_2_net of clk_tree_0_3_5_2 (clkbuf_16), 6 base registers
   eco_compare: PASS
   scan_sim: PASSED 8 chains, 14021 flops
   eco-check-faults: moved_cells fails as it should: eco_compare: FAIL 371 cells added, moved, removed or resized, over the limit of 250
   eco-check-faults: unstitched_flop fails as it should: scan_sim: FAIL 1 of 8 chains lost bits

All five fault checks failed on their damaged inputs as they should. The
project's comparison counts the antenna diode that the ECO's second
antenna round added (71 cells); sign-off's eco_cells count gives 70. The
project's clock check on this layout with the ECO sign-off run's
parasitics, first run by hand and then as ``make eco-check-clock`` (added
to ``make eco-checks`` after this run's checks, since the new registers now
take late leaves), passes at every corner and mode:

::

   check_clock: ss_100C_1v60 func clk     13951     16      3.312      3.792      3.583      0.480  u_window.entry_pages[98]$_DFF_P_/CLK
   check_clock: tt_025C_1v80 func clk     13951     16      1.839      2.126      1.997      0.287  u_reply.place_reply_address[56]$_DFF_P_/CLK
   check_clock: ff_n40C_1v95 func clk     13951     16      1.212      1.393      1.310      0.181  u_reply.place_reply_address[56]$_DFF_P_/CLK

(3.790 ns at ss on the base). ``make views-eco`` wrote PASS 11 views
from this final database.

Not run
-------

The clean clone's ``make signoff`` ran at be684c9, with the script of
c441650; no ``make signoff`` from a clean checkout has run with the script
of 9b731c1.
