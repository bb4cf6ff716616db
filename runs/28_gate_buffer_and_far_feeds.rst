=====================================================
28 Gate buffer and far feeds only in the hold round
=====================================================

This run takes commit be684c9 through ``make signoff`` at eight threads
from run 24's repair round, which was cached and unchanged. It changes only
the hold round's clock pass (flow/clock_feed.tcl), from what run 26 showed
on sign-off's parasitics.

Diagnosis of run 26
-------------------

The path script (per-sink rising arrival at ss, grouped by leaf) read run
26's final database on sign-off's parasitics and the repair round's
database on its own extraction (which equals sign-off's to 2 ps on these
layouts: run 26's hold round read 3.839 ns where sign-off read 3.837 ns).
41 sinks were over 3.8 ns, 208 over 3.75 ns. Three groups, each made late
by the pass itself:

- Behind the gate ``u_regs.gen_range[6].gen_field[0]`` (3.837 ns): the
  trim fed the gate a second time, beside the repair round's feed, which
  then drove nothing and was removed. The round lays again every net of a
  cell whose pins changed, so the gate's output net was routed again too,
  and its edge went from 0.586 to 0.638 ns (its sinks 3.765 to 3.837 ns).
  Run 26's record put this down to trims under the gate; the gate has no
  balance delay under it, and that reading was wrong.
- ``clk_tree_0_3_2``'s leaves (3.773 to 3.812 ns): the leaf feed
  ``clk_feed_2`` went on ``clk_tree_0_3``'s net (20 loads) for three leaves
  of ``clk_tree_0_3_5`` at 345 to 539 um. Those leaves gained 7 ps; the
  net, laid again, gave all its other loads 23 ps later and a slower edge.
- ``clk_gate_3_0`` (3.684 to 3.786 ns): the trim took a balance delay off
  the output net of the gate ``u_window.gen_entry[8].u_pages_gate``; the
  net, laid again with the leaf on it, gave the gate an output edge of
  0.319 ns in place of 0.235 ns, and its other branches came 0.1 ns later.

The one gain that stood was the feed of the two read-ahead SRAM leaves of
``clk_tree_2_0_0`` at 766 and 810 um (SRAM clock pins 3.853 to 3.592 ns).

Fix
---

- A late clock gate whose output edge at ss is slower than 0.45 ns gets a
  clkbuf_16 beside it that takes all its loads (``clk_boost_N``). Only
  ``u_regs.gen_range[6].gen_field[0]`` qualifies (0.586 ns; every other
  gate under 0.33 ns).
- Leaves are fed only from 600 um (the SRAM leaves), not from 300 um.
- A gate whose clock pin already hangs alone on a feed keeps it.

Trials on run 24's repair round
-------------------------------

Two trials of the hold round ran side by side on the cached repair round,
each read by the path script on its own extraction.

==================  =======  =======  ==========  ======================================
Trial               Threads  Trimmed  Latest, ns  Latest sink, on the trial's extraction
==================  =======  =======  ==========  ======================================
trim above 3.75 ns  8        17       3.855       ``clk_tree_2_1_0_2`` (first hold round)
trim above 3.7 ns   6        90       3.793       ``clk_gate_3_0``
==================  =======  =======  ==========  ======================================

Trimming only above 3.75 ns left the siblings of the 17 trimmed delays on
their nets untrimmed, and those came out up to 0.106 ns later
(``clk_tree_2_1_0_2`` 3.746 to 3.852 ns, behind ``clk_delay_1706`` on
``clk_tree_2_1_0``'s net, whose edge went 0.357 to 0.426 ns). That trial
was stopped in its second hold round. With the trim at 3.7 ns, the gate
buffer brought ``range_base[248]`` from 3.765 (repair round) to 3.628 ns:

::

   u_gate (sdlclkp_4)  out 2.838  load clk_boost_0/A     2.838  fanout  1  slew 0.095
   clk_boost_0         out 3.211  load clk_gate_33_3/A   3.219  fanout  4  slew 0.240
   clk_gate_33_3       out 3.624  load range_base[248]   3.628  fanout 16  slew 0.199

The second trial became the flow (commit be684c9).

Hold round (34 min)
-------------------

::

   clock_feed: before: latest sink at ss 3.853 ns (u_pages.u_read_ahead_sram_1.u_macro/clk0), earliest 3.312 ns, skew 0.541 ns
   clock_feed: gate u_regs.gen_range\[6\].gen_field\[0\].u_gate.u_gate keeps its own feed clk_feed_0
   clock_trim: 90 balance delays removed (23.31 ns in all); latest sink at ss 3.853 -> 3.853 ns, earliest 3.312 -> 3.169 ns, before any feed (estimate)
   clock_feed: 238 late sinks hang on leaves within 600.0 um of their driver and are not fed
   clock_feed: clk_feed_1 beside clk_tree_2_0_0 feeds clk_tree_2_0_0_3, clk_tree_2_0_0_4; 3 loads stay on clk_tree_2_0_0
   clock_feed: clk_boost_0 beside gate u_regs.gen_range\[6\].gen_field\[0\].u_gate.u_gate takes its 4 loads (output edge 0.586 ns, sink at 3.770 ns)
   clock_feed: after the leaf feeds and gate buffers (new nets estimated): latest sink at ss 3.798 ns (oldest_reply_port\[0\]$_DFF_PN0_/CLK), earliest 3.169 ns, skew 0.629 ns
   route_hold: 1 cells added (net of removed balance delays), 629 nets routed again
   route_hold: hold round 1, antenna round 1, 9 nets over the antenna ratio
   route_hold: hold round 1, antenna round 2, 0 nets over the antenna ratio
   route_hold: every connected net has a wire
   after slow    setup   0.095 ns  hold   0.342 ns  slew   0  cap   0
   after typical setup   3.384 ns  hold   0.117 ns  slew   0  cap   0
   after fast    setup   4.258 ns  hold   0.033 ns  slew   0  cap   0

At eight threads the round gave the same edits and figures as the trial at
six. The path script on its extraction: no sink over 3.8 ns, 117 over
3.75 ns, the latest ``clk_gate_3_0`` at 3.793 ns.

Final stage
-----------

::

   final: 5 nets under a non-default rule routed again: clk clk_root_net clk_spine_r1_net clk_south_head_net clk_south_r1_net
   final: 0 nets over the antenna ratio
   final: every connected net has a wire
   final slow    setup   0.095 ns  hold   0.342 ns  slew   0  cap   0
   final typical setup   3.341 ns  hold   0.117 ns  slew   0  cap   0
   final fast    setup   4.233 ns  hold   0.033 ns  slew   0  cap   0

.. image:: img/28_routed.png

Sign-off
--------

::

   PASS  electrical   19 of 19 items passed, 758 s
   PASS  parasitics   3 of 3 items passed, 758 s
   PASS  slack        42 of 42 items passed, 771 s
   PASS  clocks       16 of 16 items passed, 1062 s
   PASS  routing      6 of 6 items passed, 1250 s
   PASS  lvs          10 of 10 items passed, 1699 s
   PASS  drc          3 of 3 items passed, 3264 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rmap_target: 31 passed; not applicable: frozen, levels, faults

Setup +0.095 ns at ss (``u_window.state[10]`` to the enable of
``u_window.gen_entry[9].u_payload_gate.u_gate``, the same path as run 26,
+0.134 ns there), hold +0.031 ns at ff and +0.098 ns at tt (from the port
``sf2_tx_ready``), +0.340 ns at ss; shift mode met at every corner. Cell
area 952,336 um2, power 171.3 mW, IR drop 0.44% (7.85 mV), clock skew
0.478 ns, clock-pin slew 124 ps.

Sign-off figures at tt and ff, drop and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The README and the Tanigawa-RMAP Integration Notes take these figures from
sign-off's run on this layout (build/signoff/full-rmap_target), where the
flow's own final stage above gives 3.341 and 4.233 ns of setup slack at tt
and ff. Sign-off reads +3.42 ns at tt and +4.29 ns at ff, both on the path
from the port ``sf1_tx_ready`` to ``u_reply.retire_count[5]``, a static drop
of 0.44% on ``VPWR`` and 0.43% on ``VGND``, and 171.3 mW in all at tt on the
bench workload, 97.3 mW of it in the SRAMs. The lines below are from each
corner's timing facts and setup report, the drop analysis of each net, and
the power and drop items and figures of report.json.

::

   timing/func/tt_025C_1v80/sta.tsv    worst  max  3.420214
   timing/func/tt_025C_1v80/setup.rpt  Startpoint: sf1_tx_ready (input port clocked by clk)
                                       Endpoint: u_reply.retire_count[5]$_DFF_PN0_
                                         3.4202   slack (MET)
   timing/func/ff_n40C_1v95/sta.tsv    worst  max  4.286871
   timing/func/ff_n40C_1v95/setup.rpt  Startpoint: sf1_tx_ready (input port clocked by clk)
                                       Endpoint: u_reply.retire_count[5]$_DFF_PN0_
                                         4.2869   slack (MET)
   ir/VPWR.log                         Worstcase IR drop: 7.85e-03 V
                                       Percentage drop  : 0.44 %
   ir/VGND.log                         Worstcase IR drop: 7.71e-03 V
                                       Percentage drop  : 0.43 %
   report.json  ir     drop/VPWR pass 0.43589 % (at most 3), 7.85 mV at u_pages.u_staging_sram_1.u_macro (1173.23, 1800.43)
   report.json  ir     drop/VGND pass 0.42833 % (at most 3), 7.71 mV at u_pages.u_staging_sram_2.u_macro (1916.59, 1800.43)
   report.json  power  total pass 171.3 mW on the run test=workload, mode func, corner tt_025C_1v80
   report.json  power  note: the power of sky130_sram_2kbyte_1rw1r_32x512_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   report.json  figures  power_mw 171.2837823422427  macro_power_mw 97.3253568969667

The SRAMs' 97.3 mW is 33.3 mW of their Liberty power on the workload (the
eight SRAM rows of the power check's instance table) and 8 mW for each
macro from the limits (``macro_mw``), so the power and the drop are
estimates, as sign-off notes.

Own checks (same make)
----------------------

::

   scan_sim: PASSED 8 chains, 14019 flops
   XCHECK PASS
   check_clock: ss_100C_1v60 func clk 13949 16  3.312  3.790  3.582  0.478  u_window.entry_pages[98]$_DFF_P_/CLK
   check_clock: PASSED ss_100C_1v60 func
   check_clock: tt_025C_1v80 func clk 13949 16  1.838  2.125  1.996  0.287  u_reply.place_reply_address[56]$_DFF_P_/CLK
   check_clock: PASSED tt_025C_1v80 func
   check_clock: ff_n40C_1v95 func clk 13949 16  1.212  1.393  1.310  0.181  u_reply.place_reply_address[56]$_DFF_P_/CLK
   check_clock: PASSED ff_n40C_1v95 func
   check_floorplan: pass utilization            cells and SRAMs cover 51.8% of the core, at most 70%
   check_floorplan: PASSED on build/rmap_target/6_final.odb

Shift mode reads the same figures as func at each corner, and passes. Every
own check passed in the make that ran sign-off, so the base revision is
signed off. The latest sink at ss is 3.790 ns, 10 ps under the limit,
behind the gate ``u_window.gen_entry[8].u_pages_gate`` whose output net
lost a balance delay in the trim.

The make was stopped after the base part and its own checks, at the ECO
layout, so that two whole sign-off runs and an ECO layout would not run at
once beside the clean clone's; the ECO revision on this base is run 29.

Left open in the method
-----------------------

- The hold round lays again every net of a cell whose pins changed, and
  each such net comes back with a slower edge for its other loads. The
  round keeps only the edits that gained more than that in runs 26 and 28;
  the cost of an edit is still known only after it is routed.
- 117 sinks stand within 50 ps of the limit at ss. A tree that balances on
  its own routes at the tree stage, with the SRAM leaves fed there, would
  leave more room; it was not built.
