=====================================================
52 make signoff from a clean checkout, empty folder
=====================================================

A clone of main at commit 4822e38 (the RTL of 08b4028, the flow of
5e03825, the ECO code of run 51), with a build folder that began empty,
ran ``make signoff NUM_THREADS=8`` from 15:34. It is the release build of
1.1: both revisions to GDS in one make, each with its whole sign-off run
and its own checks.

Each stage's database so far has the SHA-256 of run 50's, so the layout is
run 50's and reproduces at eight threads:

===========================  ======  ==================
Database                     Ready   SHA-256, both runs
===========================  ======  ==================
``1_synth.v``                15:38   9bdc9217a836a89d...
``3_place.odb``              16:04   823616e344ebe216...
``4_cts.odb``                16:55   7d1d10ac2ddc4fdd...
``5_1_grt.odb``              17:30   aed9f8dc29c7aebb...
``5_route.odb``              19:28   4df8469188ee6d79...
``5_2_route_repair.odb``     21:23   5c5e2d258916e389...
``5_3_route_hold.odb``       21:46   d9601e8c456337e2...
``6_final.odb``              21:57   8e97d91d6efb606e...
``6_final.def``              21:57   21e7cec60103cf25...
``6_final.v``                21:57   3559b472607a7795...
===========================  ======  ==================

The detailed route gives the figures of run 50::

   routed slow    setup   0.193 ns  hold   0.408 ns  slew   0  cap   0
   routed fast    setup   4.145 ns  hold   0.061 ns  slew   0  cap   0

As in run 50, the repair round stopped once on DRT-1231 and was run again
by ``flow/run_again.sh``::

   5_2_route_repair: run 1 stopped on DRT-1231, 1 nets listed in build/rmap_target/5_2_route_repair.odb.access_nets, running again

The GDS was streamed at 22:07. It differs from run 50's GDS only in the
dates of its 363 BGNLIB and BGNSTR records, as compared record by record,
and has the same length (157,259,174 bytes).

The layout is run 50's, whose picture is ``img/50_final.png``.

At 22:48, when this record was last written, the base's whole sign-off run
had passed every check that had ended, LVS included (10 of 10 items in
2,214 s), and was in DRC::

   PASS  routing      6 of 6 items passed, 1442 s
   PASS  lvs          10 of 10 items passed, 2214 s

Its DRC and verdict, the base's own checks, the ECO layout, its whole
sign-off run and its checks had not ended, and neither had the make. The
run ends with the session, so these are still to be run. Release 1.1 needs
them. Run 50's and run 51's whole sign-off runs, own checks and release
runs passed on the layout that run 52 has rebuilt byte for byte.
