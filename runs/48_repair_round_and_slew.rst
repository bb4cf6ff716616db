=====================================================
48 Run 47 taken on from its routes: repair and hold
=====================================================

``make gds feed-points NUM_THREADS=8`` in the clone of run 47, on its
stages up to the detailed route (their content stamps unchanged), after
two flow changes. The RTL is run 47's (40ad60b, the same sources as main).

Repair round: the skipped route
-------------------------------

Run 47's repair round changed no instance and then stopped in the route of
its first antenna round, which gave the trunk ``clk_south_r1_net`` a diode
and routed it again (``[ERROR DRT-0053] updateGCWorker cannot find frNet in
DRWorker``, at 80% of the first iteration, 8,776 violations). Ahead of it
the round had run a detailed route that changed nothing, with the five
trunks held.

A scratch trial on run 47's ``5_route.odb`` (seven threads, outside make,
not committed) repeated the two routes without the diodes: a route with the
five trunks held, then ``clk_south_r1_net``'s wire removed and a second
route with four held. It ended with 0 violations and no stop, so switching
a trunk from held to routed between two routes of a session is not the
cause by itself. The router's stop stays undiagnosed.

The repair round now skips its detailed route when it changed no instance
and removed no wire (commit 2555ede), so the first antenna round's route
is the session's first. On run 47's routes it ran through::

   route_repair: no instance changed and no wire removed, the detailed route is skipped
   antennas: round 1 added 297 diodes and 21 SRAM pin buffers, left 22 of 200 nets
   antennas: round 2 added 29 diodes and 1 SRAM pin buffers, left 3 of 22 nets
   antennas: round 3 added 3 diodes and 0 SRAM pin buffers, left 1 of 3 nets
   antennas: round 4 added 1 diodes and 0 SRAM pin buffers, left 1 of 1 nets
   after slow    setup   0.421 ns  hold   0.223 ns  slew   3  cap   0
   after typical setup   3.392 ns  hold   0.071 ns  slew   0  cap   0
   after fast    setup   4.261 ns  hold   0.046 ns  slew   0  cap   0
   route_repair: 67 min

Hold round: slew after the antenna rounds
-----------------------------------------

The three slew pins at ss are one net, ``_035676_``: the nand2_2
``_092874_`` drives the nand2_1 ``_092875_`` 280 um away and the diode
``antenna_r1_70``, at 1.07 ns against the SDC's 1.0 ns. The repair round
repairs slew before its antenna rounds, and the hold round did not repair
it at all, so the first hold round (29 min, 3 hold buffers, the last antenna
net mended by a buffer) left it (``after slow ... slew 3``).

The hold round now sizes up, by the extracted parasitics, the driver of
each output pin over a slew or capacitance limit to the next drive strength
of its kind, and legalizes the resized cells with the new ones (flow change
of this run). Its second run on the same repair round::

   route_hold: sized up _092874_ sky130_fd_sc_hd__nand2_2 to sky130_fd_sc_hd__nand2_4
   route_hold: 1 drivers sized up for slew or capacitance
   route_hold: 3 cells added, 12 nets routed again
   after slow    setup   0.421 ns  hold   0.240 ns  slew   0  cap   0
   after typical setup   3.392 ns  hold   0.080 ns  slew   0  cap   0
   after fast    setup   4.261 ns  hold   0.051 ns  slew   0  cap   0
   route_hold: 0 nets over the antenna ratio, 35 min

The first hold round's database was replaced by this one; the repair
round's database was not run again, since the hold round's change does not
reach it.

Final stage and GDS
-------------------

::

   final: 5 clock trunks whole, 0 nets routed again
   final: 0 nets over the antenna ratio
   final: every connected net has a wire
   final slow    setup   0.421 ns  hold   0.240 ns  slew   0  cap   0
   final typical setup   3.392 ns  hold   0.080 ns  slew   0  cap   0
   final fast    setup   4.261 ns  hold   0.051 ns  slew   0  cap   0
   stream: wrote build/rmap_target/6_final.gds with 365 cells, 14 of them vias

These are the flow's figures, by the same extraction rules and cut
resistances as sign-off's, not sign-off's own. The picture of the final
layout is ``img/48_final.png``. At commit c9b0bf9 a ``make gds
feed-points`` in the clone found every stage up to date by its content
stamps.

Not run in this record: the ECO's whole sign-off and its checks on this
base, and ``make signoff`` from an empty build folder.

==============================  ===========  ===========
Figure                          Run 47       Run 48
==============================  ===========  ===========
Setup at ss, flow extraction    +0.419 ns    +0.421 ns
Hold at ff, flow extraction     +0.051 ns    +0.051 ns
Slew pins at ss                 0            0
Antenna nets                    200          0
Final database                  none         written
==============================  ===========  ===========

Sign-off and own checks
-----------------------

The whole sign-off run of this layout, ``signoff run signoff/rmap_target.toml
-D build=build/rmap_target --record --out build/signoff/full-rmap_target``
in the clone at c9b0bf9, started at 20:00 beside the ECO layout and the CI
run, ended after 4,023 s::

   PASS  lvs          10 of 10 items passed, 2156 s
   PASS  drc          3 of 3 items passed, 4023 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rmap_target: 30 passed; not applicable: frozen, levels, faults, record

It was run with ``--record`` because the repair moved the recorded figures
(wire length 6.78284e6 um against 6.56056e6, setup slack 0.421 against
0.152 ns), so its ``record`` compared nothing; runs/signoff.csv holds the
figures that it wrote (base rows only). Sign-off's figures: setup +0.421 ns,
hold +0.051 ns, 171.4 mW *(est.)*, cell area 950,590 um2, 77,375 cells
after synthesis, no antenna net, DRC and LVS clean.

The own checks, ``make -k scan-sim xcheck-final check-clock
check-utilization check-current check-current-faults`` with CLOCK_SPEF on
that run's parasitics, started at 20:50::

   scan_sim: PASSED 8 chains, 14156 flops
   XCHECK PASS
   check_clock: ss_100C_1v60 func clk     14086     16      2.848      3.650      3.364      0.801  u_window.entry_transaction[87]$_DFF_P_/CLK
   check_clock: FAIL ss_100C_1v60 func: clk skew 0.801 ns over 0.7 ns
   check_clock: FAIL ss_100C_1v60 shift: clk skew 0.801 ns over 0.7 ns
   check_clock: PASSED tt_025C_1v80 func
   check_clock: PASSED ff_n40C_1v95 func
   check_floorplan: PASSED on build/rmap_target/6_final.odb
   check_current: PASS

``check-current-faults`` failed on each damaged input for its reason. The
clock check misses skew at ss by 0.101 ns (run 39: 0.656 ns, earliest sink
2.942 ns); its earliest sink is 2.848 ns, and the cause has not been traced.
It stands in signoff/pending under ``check_clock``.

CI from a clean clone of eb823d2 with an empty HOME passed in 1,496 s.

Weak points of the two flow changes, found on reading them again
----------------------------------------------------------------

- The slew repair sits one stage too late. The slew miss comes from the
  repair round's own antenna rounds, so the right place for the check is
  that round, after its antenna rounds. The hold round mends it instead,
  because moving it would have meant running the repair round again
  (67 minutes).
- The hold round's ``limit_driver_pins`` reads the same
  ``report_check_types -max_slew -max_capacitance -violators`` report that
  the repair round reads for its long-net repair. Each stage parses that
  report in its own way, where one shared procedure in
  flow/route_common.tcl would serve both.
- ``size_up_limit_drivers`` looks up each pin's cell twice.
- The repair round's skip avoided DRT-0053 and did not explain it. A stop in
  a later antenna round of a session is still possible.

None of these was changed in this session. Changing a stage script changes
its content stamp and its database, and there was no time left for the
stages and sign-off runs that would then have to run again.
