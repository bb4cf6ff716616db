=====================================================
22 Gate feed beside its driver: base signed off
=====================================================

This run changes one line of the repair round's clock trim and takes the
chain from the repair round on through ``make signoff`` at eight threads
(commit 0663398 for the flow; ``make signoff`` ran the base revision only at
that commit). Every stage before the repair round was cached and unchanged:
make rebuilt nothing ahead of it.

Cause read from run 20
----------------------

In run 20 the trim gave the late clock gate
``u_regs.gen_range[6].gen_field[0]`` a clkbuf_16 of its own, fed from the
net above the gate's driver ``clk_tree_2_0``, and placed it beside the gate.
That put a 560 um wire on ``clk_tree_2_net``, which feeds the whole east
quadrant, so ``clk_tree_2_0`` switched 0.20 ns later (2.691 against
2.491 ns at ss) and every leaf of the quadrant with it: the clock check
then read 3.945 ns of insertion delay and 0.713 ns of skew at ss.

Fix (commit 0663398)
--------------------

flow/clock_trim.tcl places the feed buffer at its driver's location, so
that the net above gains a short stub and one input pin, and the long wire
to the gate hangs on the feed buffer alone. Nothing else changed.

Repair round (58 min)
---------------------

The trim found the same delays and the same gate as in run 20; the
difference is where the feed stands:

::

   clock_trim: gate u_regs.gen_range\[6\].gen_field\[0\].u_gate.u_gate fed from above its driver, for range_base\[240\]$_DFF_PN0_/CLK at 3.905 ns
   clock_trim: 474 balance delays removed (109.40 ns in all); latest sink at ss 4.055 -> 4.007 ns, earliest 3.220 -> 3.206 ns, before any feed (estimate)
   route_repair: instances new 27, resized 0, moved 0, rewired 456
   antennas: round 1 added 258 diodes and 17 SRAM pin buffers, left 27 of 210 nets
   antennas: round 2 added 32 diodes and 0 SRAM pin buffers, left 10 of 27 nets
   antennas: round 3 added 15 diodes and 0 SRAM pin buffers, left 0 of 10 nets
   after slow    setup   0.172 ns  hold   0.021 ns  slew   0  cap   0
   after typical setup   3.338 ns  hold  -0.007 ns  slew   0  cap   0
   after fast    setup   4.223 ns  hold   0.008 ns  slew   0  cap   0

Run 20's round had ended at setup +0.026 ns and hold -0.132 ns at ss. The
project's clock check, run by hand on the round's own extraction of its
output, read 3.794 ns and 0.562 ns of skew at ss (check_clock, ss, func).

Hold round (26 min) and final stage
-----------------------------------

::

   [INFO RSZ-0046] Found 47 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   route_hold: 46 cells added, 216 nets routed again
   route_hold: round 1, 1 nets over the antenna ratio
   route_hold: round 2, 0 nets over the antenna ratio
   final: 0 nets over the antenna ratio
   final slow    setup   0.165 ns  hold   0.184 ns  slew   0  cap   0
   final typical setup   2.896 ns  hold   0.065 ns  slew   0  cap   0
   final fast    setup   3.910 ns  hold   0.045 ns  slew   0  cap   0

(Run 20's hold round inserted 126 buffers.)

.. image:: img/22_routed.png

Sign-off
--------

The whole sign-off run in ``make signoff`` (build/signoff/full-rmap_target)
passed every check that applies, record included (within 2% of run 20's
figures in runs/signoff.csv):

::

   PASS  slack        42 of 42 items passed, 782 s
   PASS  electrical   19 of 19 items passed, 767 s
   PASS  antenna      1 of 1 items passed, 254 s
   PASS  routing      6 of 6 items passed, 1321 s
   PASS  lvs          10 of 10 items passed, 1961 s
   PASS  drc          3 of 3 items passed, 3227 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rmap_target: 31 passed; not applicable: frozen, levels, faults

===========================  =========================  ======================
Figure (sign-off)            This run                   Run 20
===========================  =========================  ======================
Setup, func, ss              +0.165 ns                  +0.026 ns
Setup, func, tt / ff         +2.90 / +3.91 ns           +2.87 / +3.90 ns
Hold, ss / tt / ff           +0.184 / +0.065 / +0.045   +0.143 / +0.061 / +0.050
Antenna                      none                       none
Cell area                    951,161 um2                952,425 um2
Power, workload at tt        171.0 mW                   171.0 mW
IR drop                      0.44% (7.8 mV)             0.44% (7.8 mV)
===========================  =========================  ======================

The worst setup path at ss is the same as in run 20, ``u_window.state[10]``
to the enable (GATE) of ``u_window.gen_entry[9].u_payload_gate.u_gate``;
the worst hold at ff is a scan input,
``u_window.entry_end[341]`` to ``u_axi.command_pages[24]`` SCD.

Own checks
----------

``make signoff`` then ran the project's own checks on the same layout, the
clock check on sign-off's parasitics (build/signoff/full-rmap_target/
parasitics); every one passed and the make ended with exit 0. The clock
check of that commit read SRAM clock pins wrongly, as the next section
shows:

::

   scan_sim: PASSED 8 chains, 14019 flops
   XCHECK PASS
   check_clock: ss_100C_1v60 func clk     13949     16      3.231      3.796      3.608      0.565  u_reply.raw_length[1]$_DFFE_PP_/CLK
   check_clock: tt_025C_1v80 func clk     13949     16      1.839      2.129      2.010      0.291  u_reply.raw_length[1]$_DFFE_PP_/CLK
   check_clock: tt_025C_1v80 func sink slew clk     13949 sinks, worst slew 0.126 ns at range_base[243]$_DFF_PN0_/CLK
   check_clock: ff_n40C_1v95 func clk     13949     16      1.208      1.398      1.319      0.189  u_reply.raw_length[1]$_DFFE_PP_/CLK
   check_clock: PASSED ss_100C_1v60 func
   check_clock: PASSED ss_100C_1v60 shift
   check_clock: PASSED tt_025C_1v80 func
   check_clock: PASSED tt_025C_1v80 shift
   check_clock: PASSED ff_n40C_1v95 func
   check_clock: PASSED ff_n40C_1v95 shift
   check_floorplan: pass utilization            cells and SRAMs cover 51.8% of the core, at most 70%
   check_floorplan: PASSED on build/rmap_target/6_final.odb

==================  ==========  ==========  ========
Clock, ss           Run 20      This run    Limit
==================  ==========  ==========  ========
Latest sink         3.945 ns    3.796 ns    3.8 ns
Skew                0.713 ns    0.565 ns    0.7 ns
Mean                3.634 ns    3.608 ns
==================  ==========  ==========  ========

By that reading (see below for the SRAM clock pins) the insertion delay
met its limit by 4 ps only. A query of the repair
round's output on its own extraction at ss (run by hand, by the midpoint) found 145 sinks
above 3.75 ns and 1,304 above 3.70 ns; the 400 latest lie on 31 leaves of
both the east (``clk_tree_2``) and the west (``clk_tree_0``) halves, so the
late end is no longer one branch. The same query then ran the trim on that
output as a what-if; it listed 48 sinks above 3.65 ns with no gate above
their leaf and stopped with a script error (a sink pin that it could not
find by name) before printing how many delays it would remove, so it
decides nothing about a second trim. More margin would need the structural
change named in run 20, repeaters on the long child wires of the level-2
buffers, which sit at their parent's node; it was not tried.

The clock check read again: SRAM clock pins
-------------------------------------------

A query for the integration notes then measured the 16 SRAM clock pins on
their own, with the check's loading (one corner a session, sign-off's
parasitics), and found the check's figure for them below their rising-edge
arrival. The check read each sink at the midpoint of its early and late
arrival; at a register that equals the rising edge to the picosecond (the
largest difference over 13,933 registers was 0.000 ns), but an SRAM clock
pin has arcs on both edges and the midpoint mixes in its falling edge. At
ss, ``u_read_ahead_sram_2`` clk0 read 3.580 ns and its rising edge comes
at 4.062 ns (``report_clock_latency`` gives 4.27 ns late, with the 5% OCV
derate). By the rising edge at every sink:

==========  ==================  ==================  ==========  =========
Corner      Registers           SRAM clock pins     Latest      Skew
==========  ==================  ==================  ==========  =========
ss          3.314 to 3.796 ns   3.578 to 4.062 ns   4.062 ns    0.748 ns
tt          1.851 to 2.129 ns   1.990 to 2.266 ns   2.266 ns    0.416 ns
ff          1.208 to 1.398 ns   1.301 to 1.471 ns   1.471 ns    0.262 ns
==========  ==================  ==================  ==========  =========

So by the rising edge the base revision of this run misses the insertion
delay limit (4.062 against 3.8 ns) and the skew limit (0.748 against
0.7 ns) at ss, and the clock check's pass above does not stand. The trim
read the same midpoint, so the read-ahead SRAM clock pins kept their
balance delays: ``u_read_ahead_sram_2`` clk0 hangs on ``clk_tree_2_0_0_4``
behind ``clk_delay_55`` (a clkbuf_1), and ``u_read_ahead_sram_1`` clk0 on
``clk_tree_2_0_0_3`` behind ``clk_delay_56``, both below ``clk_tree_2_0_0``
of the east quadrant.

Commit 0a9cfd7 makes both the trim and the check read each sink's
rising-edge arrival. The changed check, run on this layout at ss in func
with sign-off's parasitics, fails as it should:

::

   check_clock: ss_100C_1v60 func clk     13949     16      3.314      4.062      3.608      0.748  u_pages.u_read_ahead_sram_2.u_macro/clk0
   check_clock: FAIL ss_100C_1v60 func: clk insertion delay 4.062 ns over 3.8 ns at u_pages.u_read_ahead_sram_2.u_macro/clk0
   check_clock: FAIL ss_100C_1v60 func: clk skew 0.748 ns over 0.7 ns

The clock rows of signoff/pending carry these figures. Sign-off itself
(its clocks check, 16 of 16 items) passes; its clock_skew figure,
0.482 ns, is the registers' spread by the rising edge. Run 24 takes the
changed trim through the chain.

Clean checkout beside this run
------------------------------

A clone of commit 0663398 was built into an empty build folder with
``make signoff NUM_THREADS=8`` (at lower priority, beside this run). Each
stage output that it wrote, from 1_synth.v through 5_route.odb, has the
same SHA-256 as the cached file that this run started from; the three
SPEF files of the detailed route differ only in their ``*DATE`` line. Its
detailed route took 75 minutes beside the other runs. It was stopped in
its repair round after commit 0a9cfd7 changed the trim, so its repair,
hold and final stages and its sign-off were not made.
