=======================================
24 Clock trim by the rising edge
=======================================

This run takes commit 0a9cfd7, in which the repair round's clock trim and
the project's clock check read each sink at its rising-edge arrival (run
22 found that the midpoint of early and late arrival read the SRAM clock
pins 0.35 to 0.48 ns early), through ``make signoff-base`` at eight
threads from the cached detailed route. Run 22's stage outputs and
sign-off folder were copied aside first.

Repair round (79 min)
---------------------

::

   clock_trim: gate u_regs.gen_range\[6\].gen_field\[0\].u_gate.u_gate fed from above its driver, for range_base\[240\]$_DFF_PN0_/CLK at 3.905 ns
   clock_trim: 273 balance delays removed (64.64 ns in all); latest sink at ss 4.055 -> 4.007 ns, earliest 3.337 -> 3.154 ns, before any feed (estimate)
   antennas: round 1 added 261 diodes and 17 SRAM pin buffers, left 31 of 213 nets
   antennas: round 2 added 51 diodes and 0 SRAM pin buffers, left 9 of 31 nets
   antennas: round 3 added 13 diodes and 0 SRAM pin buffers, left 3 of 9 nets
   antennas: round 4 added 5 diodes and 0 SRAM pin buffers, left 2 of 3 nets
   antennas: round 5 added 2 diodes and 0 SRAM pin buffers, left 2 of 2 nets
   after slow    setup   0.168 ns  hold   0.223 ns  slew   0  cap   0
   after typical setup   3.326 ns  hold   0.057 ns  slew   0  cap   0
   after fast    setup   4.217 ns  hold   0.004 ns  slew   0  cap   0

The trim removed 273 delays (run 22: 474). Read by the rising edge, the
earliest sink was 3.337 ns, not 3.220 ns: that was an SRAM clock pin read
at its midpoint. With the earliest sinks later, delays higher in the tree
could go, and fewer were left below them to remove. The two balance
delays in front of the read-ahead SRAMs' clk0 pins (``clk_delay_55``,
``clk_delay_56``) are gone.

The changed clock check on the round's own extraction (run by hand, ss,
func):

::

   check_clock: ss_100C_1v60 func clk     13949     16      3.312      3.853      3.602      0.541  u_pages.u_read_ahead_sram_1.u_macro/clk0
   check_clock: FAIL ss_100C_1v60 func: clk insertion delay 3.853 ns over 3.8 ns at u_pages.u_read_ahead_sram_1.u_macro/clk0

So skew at ss is met on these parasitics (0.541 ns) and the insertion
delay misses by 53 ps at the read-ahead SRAM clock pins, which now have no
balance delay left in front of them. Their branch is the tree's long one:
``clk_tree_2_0`` stands at (2225, 892) um with 19 loads, its child
``clk_tree_2_0_0`` about 440 um away in a straight line at (1797, 800), and
the SRAM leaf buffers ``clk_tree_2_0_0_3`` and ``clk_tree_2_0_0_4`` about
580 to 600 um further at (1520, 267) and (1561, 269), each driving one SRAM
clock pin. The next step
is a feed for these leaf buffers from higher in the tree, as the trim
already does for a late clock gate, or the repeaters on the long child
wires named in run 20; neither was tried.

Hold round (26 min)
-------------------

::

   [INFO RSZ-0046] Found 38 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   route_hold: 37 cells added, 185 nets routed again
   route_hold: round 1, 2 nets over the antenna ratio
   route_hold: round 2, 0 nets over the antenna ratio
   after slow    setup   0.157 ns  hold   0.236 ns  slew   0  cap   0
   after typical setup   2.896 ns  hold   0.064 ns  slew   0  cap   0
   after fast    setup   3.900 ns  hold   0.043 ns  slew   0  cap   0

Final stage
-----------

::

   final: 0 nets over the antenna ratio
   final slow    setup   0.157 ns  hold   0.236 ns  slew   0  cap   0
   final typical setup   2.896 ns  hold   0.064 ns  slew   0  cap   0
   final fast    setup   3.900 ns  hold   0.043 ns  slew   0  cap   0

.. image:: img/24_routed.png

The clock check of 0a9cfd7 on the final stage's own extraction (run by
hand, func, one corner a session; on run 22's layout the flow's
extraction and sign-off's gave the same clock figures at ss, 3.796 ns and
0.565 ns by the check of that commit):

::

   check_clock: ss_100C_1v60 func clk     13949     16      3.312      3.855      3.603      0.542  u_pages.u_read_ahead_sram_1.u_macro/clk0
   check_clock: FAIL ss_100C_1v60 func: clk insertion delay 3.855 ns over 3.8 ns at u_pages.u_read_ahead_sram_1.u_macro/clk0
   check_clock: tt_025C_1v80 func clk     13949     16      1.849      2.172      2.008      0.322  u_pages.u_read_ahead_sram_1.u_macro/clk0
   check_clock: PASSED tt_025C_1v80 func
   check_clock: ff_n40C_1v95 func clk     13949     16      1.212      1.416      1.317      0.204  u_pages.u_read_ahead_sram_1.u_macro/clk0
   check_clock: PASSED ff_n40C_1v95 func

==================  ====================  ====================  ========
Clock, ss           Run 22 (sign-off)     This run (flow)       Limit
==================  ====================  ====================  ========
Latest sink         4.062 ns              3.855 ns              3.8 ns
Skew                0.748 ns              0.542 ns              0.7 ns
==================  ====================  ====================  ========

Skew now meets its limit at every corner on these parasitics; the
insertion delay misses by 55 ps at ss at the read-ahead SRAM clock pins,
for the structural reason given above.

Sign-off
--------

``make signoff-base`` went on to the whole sign-off run on this GDS. The
session stopped before it ended; it was run again from the same stages
(nothing rebuilt, ``PASS rebuilt``) at the next session, and ended:

::

   PASS  slack        42 of 42 items passed, 695 s
   PASS  clocks       16 of 16 items passed, 1053 s
   PASS  routing      6 of 6 items passed, 1285 s
   PASS  lvs          10 of 10 items passed, 1847 s
   PASS  drc          3 of 3 items passed, 3109 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... setup_slack_ns=0.15656 hold_slack_ns=0.037162 ... power_mw=171.35 ...
   SIGNOFF PASS rmap_target: 31 passed; not applicable: frozen, levels, faults

IR drop 0.44% (7.85 mV). Sign-off's parasitics of the three corners have the
same size as the final stage's own SPEFs, and its ss SPEF is the one the
clock check above was run on by hand, so the clock figures of this run
stand on sign-off's parasitics too: 3.855 ns over the 3.8 ns limit at ss,
skew 0.542 ns.

Of the project's own checks that follow in the same make, scan-sim passed
(``scan_sim: PASSED 8 chains, 14019 flops``). The make was then stopped on
purpose: its next check depends on the final database, whose hold-round
inputs had just changed (commit b93d827), so it had begun to rebuild the
hold round. xcheck-final, check-clock and check-utilization were therefore
not run in this make on run 24's layout; the clock check's figures are the
hand run above. Run 24's stages and sign-off folder were kept aside for
comparison.
