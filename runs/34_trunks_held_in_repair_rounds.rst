=====================================================
34 Base layout with the trunks held in every round
=====================================================

Run 31's layout (the designed grid and the tree on direct paths) was taken
from its detailed route to GDS and through the whole sign-off run by
``make signoff-base BUILD_DIR=build/rmap_v11 NUM_THREADS=8``, at commit
0632964, after the repair, hold and antenna rounds were changed to hold the
clock trunks and the clock passes on the routed layout were removed.

Changes
-------

- The repair round, the hold round and the antenna rounds no longer remove
  the trunks' wires before their detailed routes. They hold them
  (``hold_wires`` in ``flow/route_common.tcl``, as the ECO does since
  run 32) and put them back after the route.
- The repair round's trim and the hold round's second clock pass
  (``flow/clock_trim.tcl``, ``flow/clock_feed.tcl``) are removed. On run
  31's tree neither changed anything: the trim found no balance delay to
  remove with the latest sink at 3.595 ns against its 3.65 ns threshold,
  and the second pass neither trimmed, fed nor buffered at 3.654 ns against
  its 3.7 ns (run 31's logs). Floorplan, section 6.4, says so.

The detailed route was run again by make, since ``flow/route_common.tcl``
had changed (the retry of commit 6cc8123); its database has the same
SHA-256 as run 31's. A scratch run of the same rounds at six threads on
that database, ahead of make, gave the same timing figures as make's run
at eight.

After the run, the holding was moved into ``route_detailed`` itself
(``flow/route_common.tcl``; the ECO and the final stage pass the nets that
they hold besides the trunks), in place of the same three lines at each of
its four callers, and the repair and hold rounds no longer source the
clock settings, which only the removed passes read. The repair round of
the moved code, run outside make on this run's detailed route at eight
threads, wrote a database with the same SHA-256 as this run's
(``91c959af...``); the hold and final stages and the ECO were not run
again with it.

Stages
------

===========================  ===========  ===========================================================
Stage                        Time         Result
===========================  ===========  ===========================================================
Detailed route (make)        49 min       0 violations, same database as run 31
Repair round                 33 min       1 cell resized; 5 clock trunks held; antenna rounds: 208 +
                                          18 + 1 diodes and 9 SRAM pin buffers, 1 net left
Hold round, first run        6 min        stopped on DRT-1231 at ``range_limit[34]$_DFF_PN0_/RESET_B``
                                          (net318 listed), as in run 31
Hold round, second run       13 min       1 cell added, 7 nets routed again, 5 trunks held; 1 antenna
                                          net mended; setup +0.147 ns, hold +0.055 ns
Final stage                  4 min        ``final: 5 clock trunks whole, 0 nets routed again``;
                                          0 nets over the antenna ratio
===========================  ===========  ===========================================================

The hold round's first run stopped at the same pin as run 31's did, and
the retry of 6cc8123 mended it on its second run, now inside make.

Sign-off
--------

The whole sign-off run on the GDS (``build/signoff/full-rmap_v11``)::

   PASS  ir           2 of 2 items passed, 643 s
   PASS  drc          ... 2,068 s
   PASS  lvs          10 of 10 items passed, 1070 s
   FAIL  record       18 of 19 items passed, 0 s
           fail wire_length_um: 6.5606e+06, recorded as 6.8124e+06 (within 1.36e+05)
   SIGNOFF FAIL rmap_target (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

Every check passed but the record, which compared the figures with
runs/signoff.csv as release 1.0 left it: the wire length is 3.7% shorter
than run 28's. The base's rows of runs/signoff.csv were then written from
this layout by ``signoff run signoff/rmap_target.toml -D build=build/rmap_v11
--only placement,routing,power,slack,record --record`` (``N/A record 8
figures were written to runs/signoff.csv``), in commit d214069. A second
whole run at that commit (``signoff run signoff/rmap_target.toml -D
build=build/rmap_v11 --out build/signoff/full34b``, the command that
``make signoff-base`` runs) then passed::

   PASS  drc          3 of 3 items passed, 2328 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rmap_target: 31 passed; not applicable: frozen, levels, faults

Its figures equal the first run's. Main's base layout is signed off in its
build folder; it has not yet been rebuilt by ``make signoff`` from an empty
one.

Sign-off's figures (report.json of the whole run):

================================  ==============  ==============
Figure                            Run 28          Run 34
================================  ==============  ==============
Setup slack, worst (ss)           +0.095 ns       +0.152 ns
Hold slack, worst (ff)            +0.031 ns       +0.055 ns
Setup slack at tt, ff             +3.42, +4.29    +2.849, +3.885
Cell area                         952,336 um2     936,971 um2
Wire length                       6,812,350 um    6,560,555 um
Power at tt *(est.)*              171.3 mW        171.25 mW
SRAM power *(est.)*               97.3 mW         97.32 mW
Drop, both ends fed               0.44%           0.247% VPWR, 0.246% VGND
Clock arrival, mean at ss         --              3.351 ns
Clock skew (sign-off)             --              0.656 ns
DRC time                          3,264 s         2,068 s
================================  ==============  ==============

The own checks in the same make all passed: the scan shift simulation
(``scan_sim: PASSED 8 chains, 14019 flops``), the four-state check of the
final netlist (``XCHECK PASS``), the clock check at every corner and mode,
the floorplan and utilization check (``check_floorplan: PASSED``), the
current-density check (``check_current: PASS``) and its fault cases.

Clock
-----

The project's clock check on sign-off's parasitics::

   check_clock: ss_100C_1v60 func clk     13949     16      2.942      3.598      3.351      0.656  u_window.entry_transaction[17]$_DFF_P_/CLK
   check_clock: tt_025C_1v80 func clk     13949     16      1.663      2.007      1.875      0.344  u_window.state[0]$_DFFE_PN0P_/CLK
   check_clock: ff_n40C_1v95 func clk     13949     16      1.097      1.308      1.234      0.211  u_window.state[0]$_DFFE_PN0P_/CLK
   check_clock: ss_100C_1v60 func sink slew clk     13949 sinks, worst slew 0.179 ns at u_window.entry_instruction[20]$_DFF_P_/CLK

The latest sink at ss is 3.598 ns (release 1.0: 3.790 ns), within the
issue's aim of 3.70 ns and 0.2 ns under the limit of 3.8 ns, and the skew
is 0.656 ns against 0.7 ns (run 31's repair round, which laid the trunks
again: 3.654 ns and 0.712 ns). The shift mode reads the same.

The tree stage balanced to a latest sink of 3.811 ns at ss on global-route
estimates (``cts: level leaf round 3, 1413 units, target 3.693 ns, latest
sink 3.811 ns``), 0.213 ns above sign-off's 3.598 ns. The agreement within
30 ps that the tree stage should reach is not met: the tree still balances
on global routes.

Grid
----

Sign-off's ``ir`` on this final layout, and the same check of the west-only
configuration (``signoff run signoff/rmap_target_west.toml -D
build=build/rmap_v11 --only ir``, 420 s)::

   drop/VPWR  0.24733 % (at most 3), 4.45 mV at u_pages.u_read_ahead_sram_2.u_macro (1916.59, 434.23)
   drop/VGND  0.24628 % (at most 3), 4.43 mV at u_pages.u_staging_sram_1.u_macro (1173.23, 1800.43)
   west only:
   drop/VPWR  0.65306 % (at most 3), 11.8 mV at u_pages.u_staging_sram_3.u_macro (2659.95, 1800.43)
   drop/VGND  0.67222 % (at most 3), 12.1 mV at u_pages.u_staging_sram_3.u_macro (2659.95, 1800.43)

``make check-current`` passes on both: worst segment via4 at 0.606 of the
kit's limit fed at both ends and 0.836 fed from the west (met4 0.414 and
0.626).

Views
-----

``make views BUILD_DIR=build/rmap_v11`` wrote and checked every view,
the LEF read back with the supply pins required at the west and east
edges::

   views_check_lef: VPWR  west  edge 150 of 225 shapes reach it, nearest     0.00 um inside
   views_check_lef: VPWR  east  edge 150 of 225 shapes reach it, nearest     0.00 um inside
   views: PASS 15 views from build/rmap_v11/6_final.odb

Floorplan tables
----------------

``make floorplan-tables BUILD_DIR=build/rmap_v11`` wrote the Floorplan's
generated tables from this final database (utilization 51.5%; per opening
2 met4 straps and 191 to 229 free tracks; met4 straps at 92.92 um, met5
4.8 um straps from x = 0 to 3,089.36 um). ``make pin-loads`` measured the
input loads on sign-off's parasitics (reports/pin_loads_CORNER.txt); the
Integration Notes still give release 1.0's.

Picture
-------

.. image:: img/34_routed.png

The routed GDS (``scripts/gds_image.py``): the two SRAM rows, the logic in
the central region, and the 4.8 um met5 straps from the west edge to the
east edge.
