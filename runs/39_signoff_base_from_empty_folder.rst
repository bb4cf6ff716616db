===============================================
39 make signoff-base from an empty build folder
===============================================

A clone of main at commit c6a025d, its build folder a new empty link and
``HOME`` a new empty folder, ran ``make signoff-base NUM_THREADS=8``. It is
the first run of the repair, hold and final stages with the detailed route
that holds the trunks itself (commit fd1c88e), and the first base built
whole from an empty folder since release 1.0. The ECO revision was left
out, since it misses setup (runs 36 and 37).

The make ended with status 0 after 12,023 s (3 h 20 min): synthesis done at
20:49, the tree stage at 21:26, detailed route at 22:30, the repair round at
23:02, the hold round at 23:22 and the final stage at 23:26, then the GDS,
the whole sign-off run and the own checks. Each stage's database has the
SHA-256 of run 34's (``4_cts.odb`` ec713ca9..., ``5_2_route_repair.odb``
91c959af..., ``6_final.odb`` ad730464...), so the layout is run 34's.

::

   SIGNOFF PASS rmap_target: 30 passed; not applicable: lock, frozen, levels, faults
   scan_sim: PASSED 8 chains, 14019 flops
   XCHECK PASS
   check_clock: ss_100C_1v60 func clk     13949     16      2.942      3.598      3.351      0.656  u_window.entry_transaction[17]$_DFF_P_/CLK
   check_floorplan: PASSED on build/rmap_target/6_final.odb
   check_current: PASS

The lock check is not applicable outside the project's workspace, as in
release 1.0's clean runs. Sign-off's figures equal run 34's: setup
+0.152 ns at ss, hold +0.055 ns at ff, drop 0.247%, 171.3 mW at tt
*(est.)*, no antenna net, DRC clean in 1,970 s and LVS clean. The record
check passed against runs/signoff.csv as renewed from run 34.
``check-current-faults`` failed on each of its damaged inputs as it should.

The layout is run 34's, whose picture is ``img/34_routed.png``.

======================  ==========================  ==========================
Figure                  Run 34 (cached stages)      Run 39 (empty folder)
======================  ==========================  ==========================
``6_final.odb``         ad730464...                 ad730464...
Setup at ss, hold       +0.152 ns, +0.055 ns        +0.152 ns, +0.055 ns
DRC time                2,328 s                     1,970 s
Sign-off                31 passed                   30 passed, lock n/a
======================  ==========================  ==========================

Not run here: the ECO revision, ``signoff run --release``, the views.
