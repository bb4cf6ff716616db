==================================================
31 Designed power grid and a tree of direct paths
==================================================

This run takes the RTL of run 15 and the flow of commit 415d568 from
synthesis (cached) through global route, at eight threads, into a build
folder of its own. It changes two things against release 1.0 (runs 18 to
28): the power grid (commit 87f8f16) and the place of each clock tree node
(commit 415d568). Both are judged at global route, before any detailed
route.

Power grid
----------

The grid of release 1.0 was the platform's stock grid: met4 straps of
1.6 um every 27.14 um for each net and met5 straps of 1.6 um every 27.2 um,
ending at the core edge. Sign-off's current files of run 28 showed one
fault that no check had read (``make check-current``, new)::

   check_current: FAIL VGND via4: 4 segments over the limit of 2.49 mA per cut
       (90.5500, 432.4800) to (90.5500, 432.4800)  3.334 mA on 1 cut, ratio 1.339

The cut is where a met5 strap crosses an SRAM's met4 ring near its centre,
where sign-off feeds the SRAM's current in. Fed from the west ends alone the
same cut carries 5.8 mA. The drop itself was far inside the limit, 0.44%
fed at both ends and 1.36% from the west alone (sign-off's ``ir`` on run
28's layout, both configurations).

The new grid (Tanigawa-RMAP Floorplan, section 5) takes 4.8 um met5 straps
at the same pitch, which hold three via4 cuts across a ring, run them to
the west and east die edges as the supply pins, and sets the met4 pitch to
an eighth of the macro pitch (92.92 um), with exactly one ``VPWR`` and one
``VGND`` strap in each row opening::

   pdn: met4 pitch 92.920 um, offset 18.400 um, pair span 48.06 um in a gap of 50.26 um

Global placement read the freed tracks at once. Its routability loop ended
after 9 iterations in place of 13 and inflated the cells by 8.0% in place
of 15.0%.

Clock tree
----------

Run 28's latest sink at ss was a balance delay behind a gate, and its
slowest branch without one (3.774 ns) went 1,139 um west from the tree's
centre to its quarter's weighted centre and then about 500 um back east
(Tanigawa-RMAP Floorplan, section 6.2). Each node now stands at its
parent's position held inside its own sinks' box, so that every path from
the centre runs the shortest way (Floorplan, section 6.1). A trial of
both trees on this run's placement read, at the tree stage on global
routes at ss::

   centre of weight:  cts: level 2 round 1, 10 units, target 4.283 ns, latest sink 4.283 ns
   direct paths:      cts: level 2 round 1, 10 units, target 3.693 ns, latest sink 3.693 ns

After balancing, the direct tree reads 3.063 to 3.816 ns at ss (skew
0.752 ns), 1.713 to 2.072 ns at tt and 1.153 to 1.354 ns at ff. These are
estimates on global routes, which read 0.5 ns above the routed layout in
run 28 (4.309 ns at this stage, 3.790 ns at sign-off).

Global route
------------

The global router met no overflow, with more tracks on every routing layer
and less of them used::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            959247        388248           40.47%             0 /  0 /  0
   met2            953666        273088           28.64%             0 /  0 /  0
   met3            664973        230222           34.62%             0 /  0 /  0
   met4            439986         30644            6.96%             0 /  0 /  0
   Total          3017872        922202           30.56%             0 /  0 /  0

The figures of the two grids are compared below, those of release 1.0
from run 18's global route, on which runs 20 to 28 were built.

==================================  ==============  ==============
Figure                              Run 18          Run 31
==================================  ==============  ==============
Routing resource, all layers        2,813,305       3,017,872
Usage                               33.88%          30.56%
Wire length                         8,399,825 um    8,160,209 um
Overflow                            0               0
met4 tracks free, each row          289 of 350      325 of 350
met2 tracks free, each row          609 of 704      664 of 704
Setup at the tree stage, ss         -0.84 ns        -0.37 ns
Setup at global route, ss           -0.06 ns        -0.14 ns
Hold at global route                +0.03 ns        +0.04 ns
Antenna nets after the stage        7               0
==================================  ==============  ==============

The nets whose global routes cross each row, counted from the guides at
the middle of the row (met2 and met4), are listed below for the busiest
openings. The other openings carry fewer than 50 nets in both runs.

==========================  ======  ======  ===========================
Opening                     Run 18  Run 31  Free met2 and met4, run 31
==========================  ======  ======  ===========================
Read-ahead gap 1            104     106     183 (run 18: 167)
Read-ahead gap 3            103     72      183 (run 18: 167)
Staging gap 2               82      81      183 (run 18: 167)
==========================  ======  ======  ===========================

.. image:: img/31_global_route.png

The picture shows the placed cells of run 31 at global route, shaded by
how full each 20 um bin is, with the SRAM rows, the soft-blocked openings
and the pins.

The grid and the tree passed the judgement at global route: no overflow,
more free tracks in every opening, no antenna net, and setup within
0.14 ns of met before the repair rounds, so the detailed route was started
on this database (``make route`` at commit 415d568).

Detailed route
--------------

The router converged as on run 18's global routes, somewhat faster, and
ended clean in 51 minutes at eight threads::

   [INFO DRT-0267] cpu time = 06:04:24, elapsed time = 00:51:34, memory = 6075.70 (MB), peak = 6266.93 (MB)
   routed slow    setup   0.142 ns  hold   0.339 ns  slew   0  cap   0
   routed typical setup   2.842 ns  hold   0.113 ns  slew   0  cap   0
   routed fast    setup   3.884 ns  hold   0.035 ns  slew   0  cap   0

==================================  ==============  ==============
Figure, detailed route              Run 20          Run 31
==================================  ==============  ==============
Violations after iteration 0        99,740          89,794
Violations after iteration 1        79,530          73,174
Violations after iteration 2        73,395          69,604
Violations after iteration 3        14,432          12,388
Violations at the end               0               0
Wire length                         6,804,613 um    6,558,160 um
Setup, ss (flow's extraction)       +0.251 ns       +0.142 ns
Hold, ff (flow's extraction)        +0.017 ns       +0.035 ns
Slew violations, ss                 3               0
Antenna nets before the repair      211             169
==================================  ==============  ==============

The project's clock check on the routed database with the flow's
extraction (``make check-clock`` with the route stage's SPEF files) reads
the tree below. The tree stage had estimated 3.816 ns at ss, 0.221 ns above
the routed figure, so the tree stage still does not agree with the routes
within the 30 ps that the tree should be balanced to.

=======  ======  ========  ========  ======  ==========  ========================================
Corner   Sinks   Earliest  Latest    Skew    Limit       Latest sink
=======  ======  ========  ========  ======  ==========  ========================================
ss       13,949  2.941 ns  3.595 ns  0.653   3.8, 0.7    ``u_window.entry_reply_address[556]``
tt       13,949  1.663 ns  2.006 ns  0.342   skew 0.7    ``u_window.state[0]``
ff       13,949  1.097 ns  1.308 ns  0.211   skew 0.7    ``u_window.state[0]``
=======  ======  ========  ========  ======  ==========  ========================================

The latest sink at ss is 0.195 ns earlier than run 28's 3.790 ns and below
the aim of 3.70 ns, but the skew at ss (0.653 ns) is within 47 ps of its
limit, because balancing on the estimates lifted the early branches less
than the routes lowered the late ones. The clock-pin slew at tt is 112 ps
at worst, against 150 ps.

Repair round
------------

The repair round took 49 minutes. Its clock trim found nothing to take
out, since no branch was later than 3.65 ns, but the round still removed
and laid again the five trunk nets, as every repair and hold round does
(Tanigawa-RMAP Floorplan, section 6.4)::

   clock_trim: 0 balance delays removed (0.00 ns in all); latest sink at ss 3.595 -> 3.595 ns, earliest 2.941 -> 2.941 ns, before any feed (estimate)
   route_repair: wires of 5 nets removed
   antennas: round 1 added 208 diodes and 9 SRAM pin buffers, left 12 of 170 nets
   antennas: round 3 added 3 diodes and 0 SRAM pin buffers, left 2 of 2 nets
   after slow    setup   0.147 ns  hold   0.320 ns  slew   0  cap   0
   after fast    setup   3.886 ns  hold   0.036 ns  slew   0  cap   0

On the round's own extraction the clock check fails at ss on skew::

   check_clock: ss_100C_1v60 func clk     13949     16      2.942      3.654      3.364      0.712  u_window.entry_reply_address[1149]$_DFF_P_/CLK
   check_clock: FAIL ss_100C_1v60 func: clk skew 0.712 ns over 0.7 ns

The latest sink moved from 3.595 to 3.654 ns with the trunks laid again and
the diodes on clock nets, and the earliest sink stayed at 2.942 ns in the
south tree. The tree stage lifts the early branches to a target read on
global routes (3.693 ns), which the routes then undercut by 0.12 ns for
the south tree and by 0.22 ns for the central one, so the skew that the
estimates showed as balanced opens up once routed. The fix belongs at the
tree stage: balance on routes that the later stages keep, or at least on
estimates that agree with them, and keep the trunks' wires through the
repair and hold rounds.

Hold round stop
---------------

The hold round stopped four times on the same pin::

   [ERROR DRT-1231] Pin range_limit\[34\]$_DFF_PN0_/RESET_B does not have access point
   Error: route_hold.tcl, 192 DRT-1231: nets net318 listed in build/rmap_v11/5_3_route_hold.odb.access_nets; the stage runs again with their wires removed
   5_3_route_hold: run 3 stopped on DRT-1231, 3 nets listed in build/rmap_v11/5_3_route_hold.odb.access_nets, running again

The flop stands where it stood in the detailed route and the repair round,
which passed its pin access. The four runs were the same run: unlike the
repair round, the hold round never read the list of nets to lay again, so
it did not remove ``net318``'s wires as its message said, and
``flow/run_again.sh`` counted the same net, listed again, as a new one.
Both are mended in commit 6cc8123. A copy of the hold round's steps up to
its detailed route (``build/hold_dev``) showed that the round adds one hold
buffer 530 um away, places nothing new near the flop, leaves its master,
place and nets as they were, and that the pin has three access points in
the router's pin access on the round's input. Why the router then stops on
it in its first iteration was not found.

With the retry mended (commit 6cc8123), the hold round was run again on the
same input by ``flow/run_again.sh`` outside make, in a scratch folder. Its
first run stopped on the same pin and listed ``net318``, and its second run,
with that net's wires removed, passed::

   5_3_route_hold: run 1 stopped on DRT-1231, 1 nets listed in build/hold_try/5_3_route_hold.odb.access_nets, running again
   route_hold: hold round 1, antenna round 2, 0 nets over the antenna ratio
   route_hold: every connected net has a wire
   after slow    setup   0.147 ns  hold   0.321 ns  slew   0  cap   0
   after fast    setup   3.886 ns  hold   0.052 ns  slew   0  cap   0
   route_hold: 0 nets over the antenna ratio, 32 min

This database was not made by make from committed stamps, since the
mended scripts also change the inputs of the earlier routed stages, so it
stands only as the proof of the retry. Its clock figures were not read.

Static drop and current density
-------------------------------

Sign-off's ``ir`` check ran on the repair round's database in both
configurations (``--only ir``, 493 and 504 s), and ``make check-current``
read its current files::

   rmap_target:       PASS  ir  2 of 2 items passed   VPWR 0.25 %, VGND 0.25 %
   rmap_target_west:  PASS  ir  2 of 2 items passed   VPWR 0.67 %, VGND 0.65 %
   VGND  via4   (2999.2700, 432.4800) to (2995.0000, 432.4800)    4.527     3 cuts    1.509   2.49  0.606     0
   VGND  via4   (90.5500, 432.4800) to (90.5500, 432.4800)      6.244     3 cuts    2.081   2.49  0.836     0
   check_current: PASS

The three cuts at each SRAM ring carry the current that one cut carried in
run 28 (3.334 mA, 1.34 times the limit), and the west-only drop is half of
run 28's. The database has no fill and two nets over the antenna ratio,
neither of which changes the grid's currents.

Not run or not judged here: the hold round, the final stage, DRC and LVS,
and every other sign-off check.
