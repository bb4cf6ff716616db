=======================================================
26 Hold round that routes every net: base signed off
=======================================================

This run takes commit 3b6eff2 through ``make signoff`` at eight threads
from run 24's repair round, which was cached and unchanged (a clean clone,
built separately, reproduced it bit for bit; see below). The hold round now
opens the incremental route before its clock pass, and the hold round and
the final stage stop on any connected net without a wire (run 25).

Hold round (30 min)
-------------------

The clock pass made the same edits as in run 25 (90 delays trimmed above
3.7 ns, the idle ``clk_feed_0`` removed, the two feeds ``clk_feed_2`` and
``clk_feed_3``, the gate feed ``clk_feed_1``), and hold repair inserted the
same 93 buffers:

::

   route_hold: 5 cells added (net of removed balance delays), 649 nets routed again
   route_hold: hold round 1, antenna round 1, 4 nets over the antenna ratio
   route_hold: hold round 1, antenna round 2, 0 nets over the antenna ratio
   route_hold: every connected net has a wire
   after slow    setup   0.134 ns  hold   0.326 ns  slew   0  cap   0
   after typical setup   3.381 ns  hold   0.087 ns  slew   0  cap   0
   after fast    setup   4.255 ns  hold   0.028 ns  slew   0  cap   0

Hold at ff ended at +0.028 ns, so no second hold repair ran.

Final stage
-----------

::

   final: 0 nets over the antenna ratio
   final: every connected net has a wire
   final slow    setup   0.134 ns  hold   0.326 ns  slew   0  cap   0
   final typical setup   3.332 ns  hold   0.087 ns  slew   0  cap   0
   final fast    setup   4.228 ns  hold   0.028 ns  slew   0  cap   0

.. image:: img/26_routed.png

Sign-off
--------

::

   PASS  parasitics   3 of 3 items passed, 627 s
   PASS  electrical   19 of 19 items passed, 627 s
   PASS  slack        42 of 42 items passed, 635 s
   PASS  clocks       16 of 16 items passed, 1020 s
   PASS  routing      6 of 6 items passed, 1244 s
   PASS  lvs          10 of 10 items passed, 1732 s
   PASS  drc          3 of 3 items passed, 3147 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rmap_target: 31 passed; not applicable: frozen, levels, faults

Setup +0.134 ns at ss (``u_window.state[10]`` to the enable of
``u_window.gen_entry[9].u_payload_gate.u_gate``), hold +0.028 ns at ff
(``u_window.gen_entry[8].reply_q`` to the scan input of
``u_window.state[10]``), +0.087 ns at tt and +0.326 ns at ss; shift mode met
at every corner. Cell area 952,241 um2, power 171.3 mW, IR drop 0.44%
(7.85 mV). The record check compares with runs/signoff.csv (run 20's and
22's base figures) and passed.

Own checks (same make)
----------------------

::

   scan_sim: PASSED 8 chains, 14019 flops
   XCHECK PASS
   check_clock: ss_100C_1v60 func clk 13949 16  3.312  3.837  3.583  0.525  range_base[243]$_DFF_PN0_/CLK
   check_clock: FAIL ss_100C_1v60 func: clk insertion delay 3.837 ns over 3.8 ns at range_base[243]$_DFF_PN0_/CLK
   check_clock: tt_025C_1v80 func clk 13949 16  1.837  2.145  1.998  0.308  u_reply.place_reply_address[56]$_DFF_P_/CLK
   check_clock: PASSED tt_025C_1v80 func
   check_clock: ff_n40C_1v95 func clk 13949 16  1.212  1.406  1.311  0.194  u_reply.place_reply_address[56]$_DFF_P_/CLK
   check_clock: PASSED ff_n40C_1v95 func
   check_floorplan: pass utilization            cells and SRAMs cover 51.8% of the core, at most 70%
   check_floorplan: PASSED on build/rmap_target/6_final.odb

Shift mode reads the same figures as func at each corner. The clock check
read sign-off's own parasitics of this run. The insertion delay misses by
37 ps at ss; skew (0.525 ns at ss) and clock-pin slew at tt (127 ps) are
met. By the path script on the same parasitics, the read-ahead SRAM clock
pins are at 3.524 to 3.592 ns and the registers on ``clk_tree_2_0_0`` at
3.691 ns (``oldest_reply_port[0]``). The latest sinks are now the registers
behind the clock gate ``u_regs.gen_range[6].gen_field[0]``:

::

   clk_feed_1        (2225, 881) out 2.389  load u_gate/CLK          2.437  fanout  1  slew 0.269 -> 0.283
   u_gate (sdlclkp_4) (1669, 729) out 3.249  load clk_gate_33_3/A    3.255  fanout  4  slew 0.638 -> 0.638
   clk_gate_33_3     (1771, 732) out 3.823  load range_base[243]/CLK 3.837  fanout 16  slew 0.204 -> 0.205

In run 24 the same path read 3.776 ns, with 0.586 ns of slew out of the
gate: the second trim took balance delays out under this gate, so the
gate's own net gained loads and was routed again, and its edge came out
slower for every leaf on it. Each pass on the routed layout thus gains
where it takes out a stage or splits a load, and loses some of it on every
clock net that it makes the router lay again (run 25).

Clean clone
-----------

A clean clone of the repository, building into a folder that began empty at
commit 0663398 and was continued at each later commit (the checkout laid
anew each time), rebuilt the repair round at 15fb992 with the same SHA-256
as run 24's cached repair round
(``7dfb5a3f88248bbf1093c036315d7c57bfcef2bf6bd1174a50e9e6a08f38d5e3``; the
three SPEFs equal apart from their *DATE line), and the hold round at
c5d8c65 with the same SHA-256 as this run's (``ff9dad145d463c7c...``). Its
``make signoff`` was still running when this record was written.
