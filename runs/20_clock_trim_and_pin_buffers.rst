===============================================================
20 Clock trim, antenna pin buffers and the hold round
===============================================================

This run takes run 18's global routes (RTL of run 15, tree of run 18)
through the detailed route again and through a changed repair round, a new
hold round and the final stage, at eight threads, for the two items that
run 18 left open: three antenna nets into SRAM input pins and the clock
tree's insertion delay and skew at ss.

Causes read from run 18
-----------------------

Clock tree. A query of run 18's final database with sign-off's parasitics
at ss sorted the 1,403 leaves by the number of balance delays in front of
them. The latest sinks were padded ones, not the unpadded branches that
set the balance target:

==============  ======  =========  =========  =========
Delays ahead    Leaves  Earliest   Latest     Mean
==============  ======  =========  =========  =========
0               81      3.223 ns   4.011 ns   3.705 ns
1               574     3.298 ns   3.969 ns   3.773 ns
2               573     3.397 ns   3.983 ns   3.785 ns
3               152     3.427 ns   4.050 ns   3.784 ns
4               23      3.771 ns   4.015 ns   3.856 ns
==============  ======  =========  =========  =========

5,672 of 13,949 sinks were above 3.8 ns. Of the unpadded leaves only the
four below one clock gate (``u_regs.gen_range[6].gen_field[0]``, 36
registers) stayed late once the delays were counted out: the gate hangs
560 um from its driver ``clk_tree_2_0`` with 19 other loads, sees a 0.59 ns
input slew and takes 0.88 ns itself.

Antennas. Each of the three nets (``din0[10]``, ``din0[25]``, ``din0[31]``
of ``u_staging_sram_2``) ends in one SRAM pin of 0.06 um2 gate area, so
its met4 ratio stays over the limit however many diodes it gets.

Fixes (commits 1efbd56, 9f1f31e and f4bf526)
----------------------------------------------

* The repair round removes balance delays (flow/clock_trim.tcl) from the
  root down wherever a whole branch lies above 3.65 ns at ss and its
  earliest sink stays at or above 3.15 ns, measured on the routed
  parasitics, and gives a clock gate that is still late a clkbuf_16 of its
  own, fed from the net above its driver.
* An SRAM input pin over the antenna ratio gets a buf_8 beside the macro's
  edge, which then drives the pin alone; the long route ends at 0.74 um2
  of gate area. On run 18's repair output this cleared the three nets in
  one round (10 minutes).
* The repair round and each antenna round route the clock trunks again
  whole.
* A new stage, route_hold (5_3), repairs hold again on the extracted
  routes and gives every pin still over the antenna ratio a buffer beside
  it (a clock pin a diode).

Detailed route
--------------

The detailed route ran again on run 18's global routes because a shared
script had changed, and reached the same result in 65 minutes (108,513
violations after the first iteration, none after the last), with the same
figures before repair as run 18 (setup +0.251 ns at ss, 211 antenna nets).

Repair round
------------

The first start stopped in repair_design after the trim:

::

   clock_trim: 474 balance delays removed (109.40 ns in all); latest sink at ss 4.055 -> 4.007 ns, earliest 3.220 -> 3.206 ns, before any feed (estimate)
   [ERROR EST-0104] inconsistent parasitics state

With the parasitics set up again after the trim, the round ran through in
62 minutes:

::

   clock_trim: gate u_regs.gen_range\[6\].gen_field\[0\].u_gate.u_gate fed from above its driver, for range_base\[240\]$_DFF_PN0_/CLK at 3.905 ns
   route_repair: instances new 27, resized 0, moved 0, rewired 456
   antennas: round 1 added 256 diodes and 17 SRAM pin buffers, left 29 of 208 nets
   antennas: round 2 added 52 diodes and 0 SRAM pin buffers, left 7 of 29 nets
   antennas: round 3 added 7 diodes and 0 SRAM pin buffers, left 2 of 7 nets
   antennas: round 4 added 2 diodes and 0 SRAM pin buffers, left 3 of 2 nets
   after slow    setup   0.026 ns  hold  -0.132 ns  slew   0  cap   0
   after typical setup   3.313 ns  hold  -0.094 ns  slew   0  cap   0
   after fast    setup   4.208 ns  hold  -0.051 ns  slew   0  cap   0

The round's hold repair had read the 456 rewired clock nets with the
parasitics of their old pins and found 32 endpoints; on the extracted
routes 164 missed, the worst at the read-ahead SRAMs' ``din0`` pins
(-0.13 ns at ss). Three flop data pins (``a1_end[1]``, ``[28]``, ``[33]``)
stayed over the met3 ratio after four diodes each; their setup slack is
about 10 ns.

Hold round
----------

The first start of route_hold stopped when its route left a clock net
over the antenna ratio (``clk_gate_10_3_net``), for which the round had no
rule; clock pins now get a diode. The second start took 23 minutes:

::

   [INFO RSZ-0046] Found 164 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 126 hold buffers.
   route_hold: round 1, 6 nets over the antenna ratio
   route_hold: round 2, 0 nets over the antenna ratio
   after slow    setup   0.026 ns  hold   0.143 ns  slew   0  cap   0
   after typical setup   2.879 ns  hold   0.061 ns  slew   0  cap   0
   after fast    setup   3.911 ns  hold   0.050 ns  slew   0  cap   0

The final stage routed the five trunk nets again and found no antenna net.

A reading of the new stage after the run found one difference from the
repair round that its comment does not state: it keeps registers from
sizing by their CLK and GATE pins only, while the repair round also holds
masters with GATE_N. The final netlist holds no cell with a GATE_N pin (no
``dl*`` latch at all), so the difference changes nothing here; the stage
is left as run, so that make rebuilds this layout.

.. image:: img/20_routed.png

Clock tree on the routed layout
-------------------------------

The clock check on the final stage's own extraction (the kit's rules, as
sign-off uses) at ss:

::

   check_clock: ss_100C_1v60 func clk     13949     16      3.232      3.945      3.634      0.713  u_reply.raw_length[1]$_DFFE_PP_/CLK

==================  ==========  ==========  ========
Figure at ss        Run 18      This run    Limit
==================  ==========  ==========  ========
Latest sink         4.050 ns    3.945 ns    3.8 ns
Skew                0.827 ns    0.713 ns    0.7 ns
Mean                3.770 ns    3.634 ns
Sinks above 3.8 ns  5,672       934
==================  ==========  ==========  ========

The trim worked where it was measured, but the feed buffer for the late
gate was fed from ``clk_tree_2_net``, the net of the east quadrant, and
the route of that net grew with it: ``clk_tree_2_0`` now switches 0.20 ns
later (2.691 against 2.491 ns), and every leaf of the quadrant with it.
All of the 20 latest leaves lie below ``clk_tree_2``. The trim's estimate
did not include this, since the feed is added after the delays are
counted. The next step is to feed that gate from a buffer of its own
output side (a clkbuf_16 behind the gate saved 0.13 ns on placement
estimates) or from the quadrant's own input, and to trim once more in the
hold round on the extracted routes.

Sign-off
--------

The first whole sign-off run (``make signoff``) was stopped by the
machine's memory limit after its IR drop check, while a second sign-off
and the ECO layout of run 21 ran beside it (``Out of memory: Killed process
26037 (python3)``). Its antenna check had passed; it failed only on the
pending row for the three nets of run 18, which was then taken out:

::

   FAIL  antenna      1 of 2 items passed, 245 s
           fail pending/*: nothing fails under the pending row rmap_target:antenna: remove the row

The second run of ``signoff run signoff/rmap_target.toml`` on the same GDS
passed every check that applies:

::

   PASS  antenna      1 of 1 items passed, 301 s
   PASS  slack        42 of 42 items passed, 2807 s
   PASS  routing      6 of 6 items passed, 3217 s
   PASS  lvs          10 of 10 items passed, 3586 s
   PASS  drc          3 of 3 items passed, 4721 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rmap_target: 31 passed; not applicable: frozen, levels, faults

===========================  =========================  ======================
Figure (sign-off)            This run                   Run 18
===========================  =========================  ======================
Setup, func, ss              +0.026 ns                  +0.265 ns
Setup, func, tt / ff         +2.87 / +3.90 ns           +3.42 / +4.26 ns
Hold, ss / tt / ff           +0.143 / +0.061 / +0.050   +0.157 / +0.050 / +0.019
Antenna                      none                       3 nets
Cell area                    952,425 um2                952,179 um2
Power, workload at tt        171.0 mW                   171.7 mW
IR drop                      0.44% (7.8 mV)             0.44% (7.9 mV)
===========================  =========================  ======================

The worst setup path at ss runs from ``u_window.state[10]`` to the enable
of ``u_window.gen_entry[9].u_payload_gate.u_gate``; its launching flop lies
in the east quadrant, which the feed made later. The record check found
run 20's figures within 2% of run 18's in runs/signoff.csv; a later
``signoff run --only ... --record`` on the same layout wrote run 20's
figures into it.

The project's own checks ran in the first ``make signoff`` on the same
layout, with sign-off's parasitics of that run: the scan shift simulation
passes (8 chains, 14,019 flops, no bit lost), the four-state check of the
final netlist passes, and the floorplan check passes (51.8% of the core
covered). The clock check passes at tt (skew 0.376 ns, clock-pin slew
129 ps at worst) and ff (skew 0.256 ns) and fails at ss:

::

   check_clock: FAIL ss_100C_1v60 func: clk insertion delay 3.945 ns over 3.8 ns at u_reply.raw_length[1]$_DFFE_PP_/CLK
   check_clock: FAIL ss_100C_1v60 func: clk skew 0.713 ns over 0.7 ns

``make check-clock`` with the parasitics of the second (passing) run gave
the same figures at every corner and mode.

So sign-off passes on the base revision of run 20, and its closure stays
open on the clock check at ss. The run took the chain from the detailed
route on; a whole ``make signoff`` from a clean checkout was not run.
``make views`` on this final database ended in ``views: PASS 11 views from
build/rmap_target/6_final.odb``.
