==========================================================
50 First-class fetch and south-trunk allowance, empty folder
==========================================================

``make place`` at commit 08b4028 and then ``make gds feed-points`` at
5e03825, eight threads, in a clone whose build folder began empty (started
at 03:17). The RTL is main's: the header fetch of a head whose write
response was just taken goes ahead of the other ports and of the line turn,
and a first-class acknowledgment may start in the cycle after another
start. The flow adds one change to the tree stage, described below.

Tree stage: the south trunk
---------------------------

On run 48's routed layout the clock check missed skew at ss (0.801 ns
against 0.7 ns). The latency at ss fell into two groups. The 442 sinks of
the south tree spanned 2.848 to 3.060 ns and every other sink 3.168 to
3.650 ns. At the tree stage the south tree had looked level with the
centre, because the estimate gave its two trunk nets about twice their
routed capacitance::

   net                  estimate   sign-off SPEF
   clk_south_head_net   0.297 pF   0.159 pF
   clk_south_r1_net     0.319 pF   0.164 pF
   clk_spine_r1_net     0.376 pF   0.249 pF

Sign-off minus estimate per branch was -0.591 ns for the south tree and
-0.12 to -0.23 ns for the central branches, so balancing added no trunk
delay to the south tree. A scratch trial on run 48's routed database with
sign-off's parasitics slowed ``clk_south_r1`` by an instance derate in
place of a balance delay::

   added delay at ss   skew     setup at ss   hold at ss
   none                0.801    +0.421        +0.240
   0.30 ns             0.501    +0.421        +0.360
   0.40 ns             0.481    +0.421        +0.255
   0.50 ns             0.481    +0.421        +0.150

At ff the matching delay brought worst hold from +0.051 ns to +0.019 ns,
which the hold repairs of a full run have to take up. The balancing stage
now reads the sinks behind ``clk_south_head_net`` 0.40 ns earlier (commit
5e03825). The raw estimate of the tree stage therefore reads the south tree
about 0.4 ns late::

   clock  corner  sinks     min_ns     max_ns    mean_ns    skew_ns
   clk    slow    14086      3.143      4.219      3.593      1.076

The 0.40 ns is measured on this floorplan. It has to be measured again if
the south tree's trunk moves far.

Stages
------

The flow's synthesis gave 77,521 cells and 14,156 flops (run 47: 77,383).
Placement read -0.34 ns at ss on the header CRC path into
``u_reply.place_header[5]`` (run 47: -0.18 ns). The tree stage's repair
ended at -0.003 ns, its hold repair at +0.056 ns, and after legalization the
stage read -0.15 ns (run 47: -0.29 ns). Global routing ended with no
overflow (31.00% of 3,017,346 resources used), 11 antenna nets and::

   worst slack max -0.07
   worst slack min 0.04
   tns max -0.13

Detailed routing converged in 100 minutes (99,913 violations after the
first iteration, 0 after the last). On the routed layout, by the flow's
extraction, the repair round began with::

   routed slow    setup   0.193 ns  hold   0.408 ns  slew   0  cap   0
   routed typical setup   3.208 ns  hold   0.144 ns  slew   0  cap   0
   routed fast    setup   4.145 ns  hold   0.061 ns  slew   0  cap   0

The project's clock check on the routed database, run without sign-off's
parasitics, extracts with the kit's pattern rules, whose latencies are far
below sign-off's and agree with them poorly sink by sink. At ss in the func
mode it read::

   run    min_ns   max_ns   mean_ns   skew_ns
   48     1.386    2.331    1.919     0.945
   50     1.535    2.308    1.963     0.774

Run 48's sign-off figure was 0.801 ns, so these are no estimate of it. The
flow's own SPEF of run 48's final stage equals sign-off's at ss and tt. A
scratch script therefore took run 50's routed SPEF at ss and tt (written at
the end of the route stage) and added, per branch, the shift that run 48 showed
between its routed SPEF and sign-off's (central +0.002 ns, gates +0.003 ns,
south -0.055 ns, the last from two antenna diodes on ``clk_south_r1_net``).
On run 48 the same method gives 0.792 ns against the true 0.801 ns. For run
50 it predicts::

   corner  earliest_ns  latest_ns  skew_ns
   ss      3.242        3.619      0.377
   tt      1.810        1.987      0.177

The south tree now spans 3.267 to 3.488 ns at ss, level with the centre
(3.242 to 3.547 ns), where run 48's came 0.32 ns early. This is a
prediction, not a measurement. The repair round can still add diodes to
other clock nets.

Repair round
------------

The repair round resized one instance, and its first detailed route stopped
on a pin without access::

   [ERROR DRT-1231] Pin read_ahead_held\[2\]$_DFF_PN0_/RESET_B does not have access point
   5_2_route_repair: run 1 stopped on DRT-1231, 1 nets listed in build/rmap_target/5_2_route_repair.odb.access_nets, running again

flow/run_again.sh ran the stage again with that net's wires removed, as it
is meant to. The second run's antenna rounds ended clean::

   antennas: 193 nets after the route
   antennas: round 1 added 293 diodes and 13 SRAM pin buffers, left 21 of 193 nets
   antennas: round 2 added 38 diodes and 0 SRAM pin buffers, left 4 of 21 nets
   antennas: round 3 added 4 diodes and 0 SRAM pin buffers, left 1 of 4 nets
   antennas: round 4 added 1 diodes and 0 SRAM pin buffers, left 0 of 1 nets

The round ended in 92 minutes with::

   after slow    setup   0.208 ns  hold   0.384 ns  slew   0  cap   0
   after typical setup   3.217 ns  hold   0.135 ns  slew   0  cap   0
   after fast    setup   4.151 ns  hold   0.058 ns  slew   0  cap   0

Hold round, final stage and GDS
-------------------------------

The hold round found no driver over a slew or capacitance limit, added no
cell and routed no net again (19 min). The final stage and the GDS ended at
09:14, about six hours after the start::

   final slow    setup   0.208 ns  hold   0.384 ns  slew   0  cap   0
   final typical setup   3.217 ns  hold   0.135 ns  slew   0  cap   0
   final fast    setup   4.151 ns  hold   0.058 ns  slew   0  cap   0

The project's clock check on the final database, in the func mode, with the
flow's own SPEF of each corner (on run 48 the flow's final SPEF at ss and tt
equalled sign-off's apart from its date line), passed at every corner::

   corner  min_ns   max_ns   skew_ns   latest
   ss      3.242    3.615    0.373     u_window.entry_instruction[53]
   tt      1.812    1.989    0.177     ra_write_data[92]
   ff      1.183    1.318    0.135     ra_write_data[92]

The prediction from the routes was 0.377 ns at ss. Against run 48 the
skew at ss fell from 0.801 ns to 0.373 ns, and the latest sink from 3.650 ns
to 3.615 ns (limit 3.8 ns). The picture shows the final layout
(``img/50_final.png``).

==============================  ===========  ===========
Figure                          Run 48       Run 50
==============================  ===========  ===========
Setup at global route, ss       -0.12 ns     -0.07 ns
Setup at ss after routing       +0.419 ns    +0.193 ns
Setup at ss, final              +0.421 ns    +0.208 ns
Hold at ff, final               +0.051 ns    +0.058 ns
Antenna nets, final             0            0
Clock skew at ss                0.801 ns     0.373 ns
Latest clock sink at ss         3.650 ns     3.615 ns
==============================  ===========  ===========

Run 48's setup and hold are the flow's and its clock figures sign-off's.
Run 50's are all the flow's.

While the whole sign-off run went on, ``make -k scan-sim xcheck-final
check-utilization`` on the final database passed::

   scan_sim: PASSED 8 chains, 14156 flops
   XCHECK PASS
   check_floorplan: pass utilization            cells and SRAMs cover 51.7% of the core, at most 70%
   check_floorplan: PASSED on build/rmap_target/6_final.odb

The whole sign-off run, started with ``--record`` at 09:24, ended in::

   PASS  lvs          10 of 10 items passed, 2020 s
   PASS  drc          3 of 3 items passed, 3919 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rmap_target: 30 passed; not applicable: frozen, levels, faults, record

It gave setup +0.208 ns, hold +0.058 ns, static drop 0.247% on VPWR and
0.247% on VGND, 945,474 um2 of cells and 6.66e6 um of wire, and renewed the
base rows of runs/signoff.csv. With its parasitics, ``make -k check-clock
check-current`` passed::

   check_clock: ss_100C_1v60 func clk  14086  16  3.242  3.615  3.396  0.373  u_window.entry_instruction[53]$_DFF_P_/CLK
   check_clock: ss_100C_1v60 shift clk 14086  16  3.242  3.615  3.396  0.373  u_window.entry_instruction[53]$_DFF_P_/CLK
   check_clock: tt_025C_1v80 func clk  14086  16  1.812  1.989  1.896  0.177  ra_write_data[92]$_DFFE_PP_/CLK
   check_clock: ff_n40C_1v95 func clk  14086  16  1.183  1.318  1.246  0.135  ra_write_data[92]$_DFFE_PP_/CLK
   check_current: PASS

The clock check passes at every corner and in both modes on sign-off's
parasitics (skew 0.373 ns at ss against 0.7 ns).

Views, west-only drop and documents
-----------------------------------

At 4822e38, in the same build folder, ``make -j3 views`` wrote and checked
every hand-off view, and the west-only configuration's drop check
(``signoff run signoff/rmap_target_west.toml -D build=build/rmap_target
--only ir``, 850 s) passed::

   views: views_check_supply: rmap_target_pg.v 76 ports, 544864 instances (8 of CLASS BLOCK), 1038414 VPWR and 1038414 VGND pins connected, 0 unconnected
   views: views_check_lef: VPWR  west  edge 150 of 225 shapes reach it, nearest     0.00 um inside
   views: PASS 15 views from build/rmap_target/6_final.odb
   PASS  ir           2 of 2 items passed, 850 s
   drop/VPWR  0.655 % (at most 3), 11.8 mV at u_pages.u_staging_sram_3.u_macro (2659.95, 1800.43)
   drop/VGND  0.67411 % (at most 3), 12.1 mV at u_pages.u_staging_sram_3.u_macro (2659.95, 1800.43)

``scripts/check_current.py`` passes on the west-only currents too (worst
via4 cut 0.834 of the kit's limit). ``make floorplan-tables``, ``make
pin-table`` and ``make pin-loads`` wrote the Floorplan's generated tables
and measured the input loads, and the Floorplan and Integration Notes now
give this layout's figures (622651a, 0ca8e17).

Release bars
------------

With nothing left in signoff/pending, the release run on the same database
(``make release-base``'s command, ``signoff run signoff/rmap_target.toml -D
build=build/rmap_target --release``, at 92acbc3, 76 min) ended::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rmap_target: 31 passed; not applicable: frozen, levels, faults

The ECO revision laid on this base is run 51. ``make signoff`` from an
empty build folder on this RTL is run 52.
