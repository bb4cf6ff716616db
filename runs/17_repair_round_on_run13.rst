=========================================
17 Repair round on run 13's routed layout
=========================================

Run 12 left the repair stage on the routed design stopped in the resizer
(RSZ-0074), so runs 12 to 14 made their final views from the routed
database unrepaired. This run rewrote the stage as a scripted ECO round and
ran it on a copy of run 13's routed database at four threads.

Extraction
----------

The flow's own extraction read the platform's OpenRCX rules with the
platform's via resistances (0.38 ohm per cut on via3 and 0.006 ohm on via4,
against the kit's 3.41 and 0.38). With the kit's rules for each corner
(maximum, nominal and minimum) and the kit's cut resistances set ahead of
the first extraction of the session, the routed stage's figures equal
sign-off's to the picosecond:

::

   before slow    setup  -0.697 ns  hold  -0.111 ns  slew  73  cap   3
   before typical setup   3.318 ns  hold  -0.162 ns  slew  29  cap   1
   before fast    setup   4.096 ns  hold  -0.088 ns  slew   1  cap   1

The platform's rules read setup 0.44 ns better at ss on the same layout
(-0.261 ns once their SPEF is read back). The larger gap of run 13's final
report (+2.51 ns) came from timing with no wire parasitics: the stage
extracted but never read the SPEF back (``Found 88244 unannotated
drivers``). The extractor keeps the cut resistances of its first call in a
session, so they are set before it.

RSZ-0074 came from the routed database itself: ``global_route`` there
routes no net (``GRT-0014 Routed nets: 0``) and rebuilds its trees from the
stored guides, some of which miss pins. The round therefore estimates from
placement, reads each corner's SPEF over it, and skips buffer removal, so
unchanged nets keep their extracted parasitics.

Round
-----

The round reads the three corners' parasitics, repairs slew, setup and
hold (delay cells for hold only) with the read data nets held, places the
new and resized cells with every other cell locked, removes the wires of
every net whose pins changed or moved, and routes them incrementally. It
then adds diodes on the detailed routes of the nets over the antenna ratio
and routes those nets again, until no net is left or a round gains nothing.

::

   route_repair: 3901 instances new, resized, moved or rewired (404 new)
   route_repair: wires of 8455 nets removed
   [INFO DRT-0199]   Number of violations = 71170.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   antennas: 295 nets after the route
   antennas: round 1 left 47 of 295 nets
   antennas: round 2 left 9 of 47 nets
   antennas: round 3 left 0 of 9 nets

==============================  ==================  ==================
Figure, sign-off's extraction   Before the round    After the round
==============================  ==================  ==================
Setup at ss                     -0.697 ns           -0.868 ns
Hold at ss, tt, ff              -0.111, -0.162,     +0.176, +0.029,
                                -0.088 ns           +0.025 ns
Pins over the slew limit, ss    73                  129
Antenna nets                    198                 0
Router violations               0                   0
==============================  ==================  ==================

The round took 178 minutes. It mended hold at every corner and every
antenna, but the incremental route of 8,455 nets made setup 0.17 ns worse
and left more pins over the slew limit. A second version, which changes only
the cells that repair needs (119 new, 83 resized, wires of 1,004 nets
removed; its antenna rounds left 22, 2 and 1 of 203 nets), was started
after it. On estimates it reached -0.001 ns of setup and +0.098, +0.033
and +0.030 ns of hold at ss, tt and ff, not extracted, and it was stopped
after 85 minutes in its fourth antenna round. Its scripts are in commit
2668467, which put the round into the make chain ahead of the final stage,
and that chain has not been run by make. Run 14's final views still came from the routed database.

Not run: sign-off on the repaired database (no GDS was streamed from it).
