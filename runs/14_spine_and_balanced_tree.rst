==================================
14 Spine and balanced clock tree
==================================

Run 13's clock tree met its limits on placement estimates and missed them
once routed: sign-off's parasitics gave 4.43 ns of insertion delay and
1.55 ns of skew at ss, 0.80 ns of skew at tt and 0.43 ns at ff. The spread
of skew across corners showed branches of different kinds, some dominated
by wire and some by buffers, balanced by padding at one corner on estimates.
About thirty trunks left one root beside the pin and ran side by side
through the west row end, and only the root net kept its double-width rule.

Cause and estimate
------------------

Global routes explain half of the gap. Run 13's tree, read again on global
routes in a session of its own, gave the figures below at ss.

===================================================  =========  ========
Parasitics of run 13's tree                          Latest     Skew
===================================================  =========  ========
Placement estimate                                   3.62 ns    0.69 ns
Global routes                                        3.94 ns    1.07 ns
Global routes, slow corner's wire spread (+11%)      4.16 ns    1.12 ns
Sign-off, routed layout                              4.43 ns    1.55 ns
===================================================  =========  ========

From this run on, balancing and repair after the tree read parasitics from
global routes, with the slow and fast corners' wire spread of the kit's
extraction rules and the kit's via resistances (the platform's via3 is
0.38 ohm per cut against the kit's 3.41).

Fix
---

The distribution was rebuilt as one spine and a balanced tree (commit
4a9988f). The spine runs from a root at the pin through the west row end to
the weighted centre of the central sinks, at double width and spacing. The
tree splits the sinks by weight into four parts at each level, gates join
the level where their height fits and move to the centre of their flops,
and the south band has a tree of its own of the same depth. The first
version had four levels and leaves of 12, which gave seven cells from the
pin and 4.82 ns to the latest sink before balancing. Three levels and
leaves of 16 took one cell out of every path:

::

   cts: 9509 registers and SRAM pins, 65 gates (13 deep), 371 south, centre at 1467.3 1071.8 um, 1 spine repeaters, 1110 clock buffers
   cts: level 2 round 1, 8 units, target 4.047 ns, latest sink 4.047 ns, 5 delay buffers added
   cts: level 3 round 1, 18 units, target 4.047 ns, latest sink 4.129 ns, 17 delay buffers added
   cts: level leaf round 1, 961 units, target 4.047 ns, latest sink 3.989 ns, 1233 delay buffers added
   cts: level leaf round 3, 961 units, target 4.047 ns, latest sink 4.136 ns, 16 delay buffers added

The balanced tree at the tree stage, on global routes with the corner's
wire spread:

==============  =========  =========  =========  ========
Figure          ss         tt         ff         Limit
==============  =========  =========  =========  ========
Least           3.36 ns    1.89 ns    1.27 ns
Latest          4.09 ns    2.24 ns    1.47 ns    3.8 ns
Skew            0.73 ns    0.35 ns    0.20 ns    0.7 ns
==============  =========  =========  =========  ========

The latest branch is the south tree (4.0 ns), whose head and repeater each
drive about 750 um. The tree stage therefore misses the insertion delay
limit by 0.3 ns and the skew limit by 0.03 ns at ss before routing.

Other changes in the same run
-----------------------------

* Each scan chain now takes the south band, the central region and the
  north band in turn, so that it crosses each SRAM row once.
* The read data nets from ``dout1`` to their capture flops are held from
  repair once the flops are at their pins (256 nets).
* The delay cells serve hold repair only, and hold is repaired at the
  typical corner too.

Setup after the tree, on global routes: -0.86 ns at ss on ``a1_access`` (9
endpoints), the admission path of run 13, which led to the change of run 15.
Hold after repair: 0.05 ns.

Routing
-------

Global routing left no overflow. Repair on global routes took setup from
-0.86 to -0.43 ns at ss (``a1_access``, 2 endpoints), and the diodes of
the antenna repair then left -0.59 ns. The detailed router reached no
violation after twelve iterations in 63 minutes at eight threads:

::

   [INFO DRT-0199]   Number of violations = 108412.
   [INFO DRT-0199]   Number of violations = 81544.
   [INFO DRT-0199]   Number of violations = 77123.
   [INFO DRT-0199]   Number of violations = 14036.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:53:06, elapsed time = 01:02:57, memory = 6513.65 (MB), peak = 6628.97 (MB)

The router's check found 209 nets over the antenna ratio, since this run
kept the antenna rounds after detailed routing at zero and made its final
database from the routed one.

.. image:: img/14_routed.png

Whole sign-off run
------------------

``make signoff`` ran on the GDS of this run (flow at commit 4a9988f). It
passed 26 checks, among them routing, DRC (2,477 s), LVS, IR drop (0.43%),
power (169.1 mW), equivalence, gate simulation and crossings. Antenna,
slack, clocks and electrical stayed open, and record failed because
runs/signoff.csv lacked nine figures and the cell area had moved from
906,078 to 928,785 um2, so the verdict was ``SIGNOFF FAIL``. The file was
renewed afterwards by ``signoff run --only
bench,size,placement,routing,power,ir,slack,clocks,exceptions,goals
--record`` on the same layout.

============  ======  ==========================================================
Check         Result  Figure or first failure
============  ======  ==========================================================
slack         open    setup -0.90 ns at ss in func on ``a1_access``, 5 of 28,374
                      endpoints; tt, ff and shift meet setup, and hold is met
                      everywhere (+0.18, +0.05 and +0.02 ns at ss, tt and ff)
clocks        open    clock-pin slew 450.9 ps at tt, 600 of 13,939 pins over;
                      port register skew 0.539 ns at ss against 0.5 ns, 1 of 1,658
electrical    open    10 pins over 1 ns of slew at ss, the worst the scan input of
                      ``ra_write_data[46]`` (1.73 ns), and ``dout1[19]`` of
                      ``u_read_ahead_sram_1`` at 132.8 fF
antenna       open    209 nets, the worst 629.8 against 400 on met3
============  ======  ==========================================================

The project's own checks on the final views:

=======================  ======  =====================================================
Check                    Result  Figure
=======================  ======  =====================================================
Scan shift simulation    pass    8 chains, 13,939 flops, no bit lost
Four-state check         pass    no control output unknown after reset
Clock check, ss          fail    insertion 4.30 ns, skew 1.17 ns (run 13: 4.43, 1.55)
Clock check, tt          fail    skew 0.54 ns, met (run 13: 0.80); 600 pins over 150 ps
Clock check, ff          pass    insertion 1.50 ns, skew 0.32 ns (run 13: 0.43)
Floorplan check          fail    51.4% of the core covered; 24 of 280 read data loads
                                 are diodes; scan outputs of six chains read as not
                                 gated by ``scan_mode``
=======================  ======  =====================================================

The tree stage's latest sink at ss (4.09 ns) came within 0.21 ns of
sign-off's routed figure (4.30 ns), against 0.81 ns for run 13's tree on
placement estimates. Its skew did not: 0.73 ns at the tree stage against
1.17 ns once routed, from sinks that arrive early (3.13 ns at the earliest).

Findings
--------

* The antenna repair at global route releases the read data nets for the
  diodes, and on two of them (``dout1[19]`` of ``u_read_ahead_sram_1`` and
  ``dout1[7]`` of ``u_read_ahead_sram_2``) it put eleven diodes each, which
  breaks the SRAM pin's capacitance and fanout limits and the floorplan
  check. The nets should stay closed to it.
* 600 clock pins exceed 150 ps at tt, against 81 in run 13: leaves of 16
  pins are too large on the routed wires, and the worst pins sit below
  clock gates (``range_base``).
* The scan input buffers drive up to 2.4 mm to the first flop of a chain,
  and repair does not buffer those nets (``scan_input6``, 1.73 ns).
* The floorplan check follows each scan output only one cell back from
  its port buffer, and a repair buffer between the ``scan_mode`` gate and
  the port buffer now stands there, although the scan shift simulation and
  the function are unchanged. The check, not the design, needs the fix.
