=========================================================
30 make signoff from a clean checkout, both revisions
=========================================================

A clone of the repository, its checkout laid anew at commit 792b825
(``git status`` clean, nothing untracked but the build link), building into
the folder that the clean clone of run 28 had filled (begun empty at commit
0663398), ran ``make signoff NUM_THREADS=8``, then ``make -j3 views
views-eco``. Make decided by content what to redo: the base stages were
up to date (their inputs equal those of be684c9), so the base part began at
sign-off; the ECO part was laid anew from the ECO patches and the ECO
script of 9b731c1 on the base's final database. It ran from 17:00 to 18:59
UTC, and the views from 18:59 to 19:05.

Base part
---------

::

   SIGNOFF PASS rmap_target: 30 passed; not applicable: lock, frozen, levels, faults
   figures: setup_slack_ns=0.09506 hold_slack_ns=0.031069 cell_area_um2=9.5234e+05 power_mw=171.28
   PASS  drc          3 of 3 items passed, 1819 s
   scan_sim: PASSED 8 chains, 14019 flops
   XCHECK PASS
   check_clock: ss_100C_1v60 func clk     13949     16      3.312      3.790      3.582      0.478  u_window.entry_pages[98]$_DFF_P_/CLK
   check_clock: PASSED at ss, tt and ff, func and shift
   check_floorplan: pass utilization            cells and SRAMs cover 51.8% of the core, at most 70%
   check_floorplan: PASSED on build/rmap_target/6_final.odb

The lock is not applicable in a clone outside the project's workspace; the
base configuration freezes nothing. The final database has run 28's
SHA-256 (af67bacf...), so every figure equals run 28's.

ECO part
--------

::

   eco_patch: 33 gates and 2 flops written to build/rmap_target_eco/eco_edits.tcl.tmp
   eco_layout: arrival read on 1387 clock leaves of clk
   eco_layout: cfg_read_reserve$_DFFE_PN1P_ on leaf clk_tree_0_3_0_1_net of clk, 71.0 um from its buffer, 3.651 ns at ss (nearest clk_tree_0_3_3_0_net)
   eco_layout: read_ahead_reserve$_DFF_PN0_ on leaf clk_tree_0_3_5_2_net of clk, 52.4 um from its buffer, 3.740 ns at ss (nearest clk_tree_0_3_7_1_net)
   final slow    setup   0.046 ns  hold   0.343 ns  slew   0  cap   0
   final typical setup   3.339 ns  hold   0.117 ns  slew   0  cap   0
   final fast    setup   4.232 ns  hold   0.034 ns  slew   0  cap   0
   PASS  frozen       7 of 7 items passed, 480 s
   PASS  slack        42 of 42 items passed, 490 s
   PASS  lvs          10 of 10 items passed, 1397 s
   PASS  drc          3 of 3 items passed, 2213 s
   SIGNOFF PASS rmap_target_eco: 31 passed; not applicable: lock, levels, faults
   figures: setup_slack_ns=0.046308 hold_slack_ns=0.031036 eco_cells=70 cell_area_um2=9.5306e+05 power_mw=171.2

Own ECO checks in the same make:

::

   eco_compare: 71 cells added, 0 moved, 0 removed, 0 resized (71 of at most 250)
   eco_compare: 3648 clock nets in the base, 3648 in the ECO, 2 new flops
   eco_compare: PASS
   scan_sim: PASSED 8 chains, 14021 flops
   eco-check-faults: moved_cells fails as it should
   eco-check-faults: stray_clock fails as it should
   eco-check-faults: other_leaf fails as it should
   eco-check-faults: unstitched_flop fails as it should
   eco-check-faults: base_chain_report fails as it should
   check_clock: ss_100C_1v60 func clk     13951     16      3.312      3.792      3.583      0.480  u_window.entry_pages[98]$_DFF_P_/CLK
   check_clock: PASSED at ss, tt and ff, func and shift (make eco-check-clock)

The make ended with status 0. The ECO layout's final DEF, final netlist
and edit script, and the Liberty views (ss and ff compared), the LEF
abstract and the func mode SDC written from it, are byte for byte those of
run 29. The two .odb files differ from run 29's in bytes whose cause was
not traced (the DEF written from the final one is equal); the SPEF and GDS
differ at their header (date) fields, and were not compared further. The
ECO layout's log equals run 29's but for two antenna report lines that come
in the other order.

Hand-off views
--------------

::

   views: PASS 11 views from build/rmap_target/6_final.odb
   views-eco: PASS 11 views from build/rmap_target_eco/6_final.odb

.. image:: img/30_clean_eco_routed.png

The picture (``scripts/gds_image.py`` on the clean clone's ECO GDS) is the
same layout as run 29's.

Not run
-------

The build folder did not begin empty at 792b825. It began empty at
0663398, and each later checkout rebuilt the stages whose inputs changed:
at be684c9 the hold round and the final stage, with run 28's SHA-256; at 792b825
make found the inputs of every base stage unchanged and rebuilt none.
``signoff run --release`` was not repeated in the clone. It ran on both
configurations in the project's build folder at c6012b5 (this record's
commit; flow, ECO script and configurations as at 792b825), one after the
other::

   SIGNOFF PASS rmap_target: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS rmap_target_eco: 32 passed; not applicable: levels, faults

Run side by side, the ECO's release run was killed for want of memory 800 s
in (its Python process held 12 GB on a 47 GB machine); run alone it passed.
