====================================
49 ECO revision on run 48's base
====================================

``make eco ECO_NUM_THREADS=4`` in the clone of run 48 at c9b0bf9, started
at 20:00 on run 48's final database (the present RTL and ECO patch), beside
the base's whole sign-off run. It is the first run of the committed ECO
layout code (a832afd) on a base of the present RTL. ``make eco-synth`` had
run in the same clone at 15:20 (three threads).

::

   eco_layout: 5 nets that the edits touched end with their base pins and keep their wires
   eco_layout: no base net but the changed ones has wire under a new cell
   eco_layout: 75 cells added, wires of 33 nets removed
   eco_layout: route round 0 holds the wires of 90092 nets
   eco_layout: antenna round 1, 3 nets over the ratio: net9042 net9044 net9053
   eco_layout: route round 1 holds the wires of 90195 nets
   eco_layout: antenna round 2, 0 nets over the ratio:
   eco_layout: 3 diodes added
   eco_layout: every connected net has a wire
   final slow    setup   0.407 ns  hold   0.241 ns  slew   0  cap   0
   final typical setup   3.392 ns  hold   0.080 ns  slew   0  cap   0
   final fast    setup   4.261 ns  hold   0.051 ns  slew   0  cap   0

The final stage wrote the database at 20:57 and the GDS at 21:03. The
timing figures are the flow's, by sign-off's extraction rules. The picture
is ``img/49_eco_final.png``.

ECO checks
----------

``make -k eco-compare eco-scan-sim eco-check-faults eco-xcheck
eco-check-utilization``, from 21:08::

   eco_compare: 78 cells added, 0 moved, 0 removed, 0 resized (78 of at most 250)
   eco_compare: 3124 of 3124 clock nets keep the base's wires, 1 leaves take new flops
   eco_compare: 86970 of 86970 other nets with the base's pins and cells keep the base's wires
   eco_compare: PASS
   scan_sim: PASSED 8 chains, 14158 flops
   XCHECK PASS
   check_floorplan: PASSED on build/rmap_target_eco/6_final.odb

``eco-check-faults`` failed on each of its damaged inputs for its reason
(moved cells, moved clock and signal wires, a stray clock, another leaf, an
unstitched flop, the base's chain report). ``eco-check-clock``, run at 21:46 on the
parasitics that the ECO sign-off run had written, fails as the base's clock
check does::

   check_clock: ss_100C_1v60 func clk     14088     16      2.849      3.649      3.365      0.801  u_window.entry_transaction[87]$_DFF_P_/CLK
   check_clock: FAIL ss_100C_1v60 func: clk skew 0.801 ns over 0.7 ns
   check_clock: FAIL ss_100C_1v60 shift: clk skew 0.801 ns over 0.7 ns
   check_clock: PASSED tt_025C_1v80 func
   check_clock: PASSED ff_n40C_1v95 func

The ECO's whole sign-off run (``signoff run signoff/rmap_target_eco.toml
-D build=build/rmap_target_eco -D base=build/rmap_target --record``) started
at 21:08; every check that had ended by 21:25 passed (lock, design, size,
structure, bench 16 of 16, grid, corners, antenna, coverage, constrained,
clocks, power). Its verdict is not in this record.
