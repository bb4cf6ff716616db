=======================================================
25 Second clock pass in the hold round
=======================================================

Run 24 left the latest clock sink at 3.855 ns at ss, over the 3.8 ns
limit, at the read-ahead SRAM clock pins, and the registers on the same
level-3 buffer (``clk_tree_2_0_0``) at 3.80 ns. This run adds a second clock
pass to the hold round, on the repair round's own extraction (commit
b93d827, flow/clock_feed.tcl), and takes the chain from run 24's repair
round (cached, unchanged) through the hold round and the final stage. Its
sign-off run failed on an unrouted net made by the pass and was stopped;
run 26 repeats it with the fix.

Paths read on run 24's final layout (ss, rising edge)
-----------------------------------------------------

A script walked each late sink's clock path and printed the rising-edge
arrival at every buffer's output and at its load (run 24, final stage,
its own ss SPEF):

::

   clk_tree_2_0      (2225,  892) out 2.557  load clk_tree_2_0_0/A    2.611  fanout 19  slew 0.537 -> 0.546
   clk_tree_2_0_0    (1797,  800) out 3.321  load clk_tree_2_0_0_3/A  3.442  fanout  7  slew 0.508 -> 0.557
   clk_tree_2_0_0_3  (1520,  267) out 3.854  load u_read_ahead_sram_1 clk0  3.855  fanout 1  slew 0.062 -> 0.082

The SRAM leaf buffer takes 0.41 ns to drive one pin because its input slew
is 0.56 ns at the end of a 600 um wire; before run 24 the clkbuf_1 balance
delay in front of it gave it a sharp edge. The trim in the repair round had
estimated this branch at or under 3.65 ns once that delay was gone, because
it subtracts each removed stage's delay and does not see the slower leaf.
``u_read_ahead_sram_3`` stood at 3.792 ns behind a delay (``clk_delay_2079``)
that the trim had left for the same reason.

Trial: a feed for every late leaf
---------------------------------

The first form of the pass (uncommitted) trimmed again above 3.65 ns and
gave every leaf with a sink over 3.65 ns a clkbuf_16 beside its driver, on
the driver's input net. Run by hand on run 24's repair-round database at
eight threads, the hold round then read on its own extraction:

::

   after slow    setup   0.088 ns  hold   0.241 ns
   after typical setup   3.382 ns  hold  -0.002 ns
   after fast    setup   4.255 ns  hold  -0.033 ns
   check_clock: ss_100C_1v60 func clk 13949 16  3.279  3.878  3.566  0.599  ra_read_data[47]$_DFF_P_/CLK
   check_clock: FAIL ss_100C_1v60 func: clk insertion delay 3.878 ns over 3.8 ns at ra_read_data[47]$_DFF_P_/CLK

The SRAM pins came to 3.688 ns, but eleven feeds were made: some took every
leaf of their driver (a copy of the driver, no gain), and six landed on the
net of ``clk_tree_0_3``, which once routed again gave its loads 0.62 to
0.68 ns of slew where it had given 0.57; ``ra_read_data[47]`` went from
3.769 to 3.878 ns. The estimate made before routing had read 3.649 ns:
new clock nets estimated from placement read far faster than their routes.
Hold came out negative at tt and ff because hold repair ran on those
estimates.

Fix (commit b93d827)
--------------------

- The second trim removes delays only above 3.7 ns (0.1 ns under the limit),
  since only the nets that this round changes are routed again after it.
- A late leaf is fed only if it stands at least 300 um from its driver; a
  driver is split only if it keeps a leaf; each net gets one feed at most,
  for the driver with the latest sink.
- A gate feed that the second trim makes beside an earlier feed leaves that
  earlier feed idle: an idle ``clk_feed`` buffer is removed with its net.
- The round is written and extracted after hold repair, and a second hold
  repair runs on that extraction where any corner is within 0.02 ns.

Hold round (29 min)
-------------------

::

   clock_feed: before: latest sink at ss 3.853 ns (u_pages.u_read_ahead_sram_1.u_macro/clk0), earliest 3.312 ns, skew 0.541 ns
   clock_trim: 90 balance delays removed (23.31 ns in all); latest sink at ss 3.853 -> 3.853 ns, earliest 3.312 -> 3.169 ns, before any feed (estimate)
   clock_feed: removed clk_feed_0, left without a load
   clock_feed: after the trim: latest sink at ss 3.831 ns (u_pages.u_read_ahead_sram_1.u_macro/clk0), earliest 3.197 ns, skew 0.634 ns
   clock_feed: 96 late sinks hang on leaves within 300.0 um of their driver and are not fed
   clock_feed: clk_feed_2 beside clk_tree_0_3_5 feeds clk_tree_0_3_5_1, clk_tree_0_3_5_0, clk_tree_0_3_5_4; 2 loads stay on clk_tree_0_3_5
   clock_feed: clk_feed_3 beside clk_tree_2_0_0 feeds clk_tree_2_0_0_3, clk_tree_2_0_0_4; 3 loads stay on clk_tree_2_0_0
   clock_feed: after the leaf feeds (new nets estimated): latest sink at ss 3.781 ns (oldest_reply_port\[0\]$_DFF_PN0_/CLK), earliest 3.151 ns, skew 0.629 ns
   [INFO RSZ-0032] Inserted 93 hold buffers.
   after slow    setup   0.123 ns  hold   0.344 ns
   after typical setup   3.384 ns  hold   0.105 ns
   after fast    setup   4.256 ns  hold   0.026 ns

Hold at ff ended at +0.026 ns, so no second hold repair ran. The final
stage read the same (setup +0.123 ns at ss, hold +0.026 ns at ff).

.. image:: img/25_routed.png

Clock on the round's own extraction
-----------------------------------

::

   check_clock: ss_100C_1v60 func clk 13949 16  3.312  3.846  3.585  0.534  oldest_reply_port[0]$_DFF_PN0_/CLK
   check_clock: FAIL ss_100C_1v60 func: clk insertion delay 3.846 ns over 3.8 ns at oldest_reply_port[0]$_DFF_PN0_/CLK

The SRAM pins came from 3.853 to 3.592 ns: the feed ``clk_feed_3`` drives
the two SRAM leaves with a 0.29 ns edge, and each leaf then takes 0.31 ns.
But the registers left on ``clk_tree_2_0_0`` went from 3.80 to 3.846 ns,
and ``ra_read_data[47]`` from 3.769 to 3.801 ns. Both nets above the split
drivers were routed again, because each gained a pin, and came out with
more wire. Total capacitance at ss from the SPEF:

=======================  ====================  ====================
Net                      Run 24, hold round    Run 25, hold round
=======================  ====================  ====================
``clk_tree_2_0_net``     0.250 pF              0.261 pF
``clk_tree_0_3_net``     0.250 pF              0.270 pF
``clk_tree_2_0_0_net``   0.290 pF              0.304 pF
=======================  ====================  ====================

``clk_tree_2_0_0_net`` lost both SRAM leaves, about 1.2 mm of wire, and
still gained capacitance: rerouted into a full layout, the net detours.
The input of ``clk_tree_2_0_0`` now sees 0.59 ns of slew (0.55 before),
and its stage takes 0.73 ns. So on this layout a split pays at the fed
leaves and is paid back at the driver's other leaves, through the nets
that are routed again. The next step is to keep the routes of the nets
above a split and join only the new pin, or to build the split into the
tree stage, where the routes are made once.

Trial: keep the routes of the nets above a split
------------------------------------------------

A copy of the hold round (uncommitted, four threads, on run 24's
repair-round database, with this run's clock pass) kept the wires of the
three nets that only gained a feed input (``clk_tree_0_3_net``,
``clk_tree_2_net``, ``clk_tree_2_0_net``). The router joined each new pin to
the standing wire (the ss SPEF of ``clk_tree_2_0_net`` ties ``clk_feed_3/A``
to an existing node through one 9.3 ohm via), and that net read 0.241 pF.
But the split drivers' own nets and the feeds' nets are routed anew, and
came back long as before (``clk_tree_2_0_0_net`` 0.305 pF, ``clk_feed_2_net``
0.186 pF against 0.152 in run 25):

::

   check_clock: ss_100C_1v60 func clk 13949 16  3.206  3.824  3.574  0.618  ra_read_data[47]$_DFF_P_/CLK
   oldest_reply_port[0] 3.816 ns, u_read_ahead_sram_1 clk0 3.563 ns

This trial also made the gate feed before the incremental route, so the
gate's branch read as an ideal wire; its figure for the gated registers is
not counted.

Sign-off (stopped)
------------------

The whole sign-off run (in ``make signoff``) failed one check and was
stopped after 28 minutes, with slack, electrical, antenna and power passed:

::

   FAIL  parasitics   0 of 3 items passed, 670 s
           fail ss_100C_1v60: 1 of 90043 loaded nets have no or partial parasitics (unrouted or open?): clk_feed_1_net

``clk_feed_1_net`` runs from the gate feed that the second trim made to the
clock gate ``u_regs.gen_range[6].gen_field[0]``. The pass ran before
``global_route -start_incremental``, so the incremental router never saw
the net; the net had no wire, the flow's timing read it as an ideal wire,
and only sign-off's parasitics check found it. Commit 3b6eff2 opens the
incremental route before the clock pass, and adds flow/route_check.tcl: the
hold round and the final stage stop if a net with two or more pins has no
wire. By hand, that check fails on this run's hold-round database and passes
on run 24's:

::

   FAILED: check: 1 connected nets have no wire: clk_feed_1_net
   check: every connected net has a wire        (run 24, 5_3_route_hold.odb)
   check: every connected net has a wire        (run 24, 6_final.odb)
