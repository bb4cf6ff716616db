==========================================
33 Clock nets routed first, then kept
==========================================

A trial on copies of run 28's ``4_cts.odb`` at three threads, outside make,
to find whether the tree can be balanced on routes that the later stages
keep. Scripts were not committed.

- Clock nets alone: full ``global_route``, guides cleared on every other
  net, ``set_routing_layers -signal met2-met4``, ``detailed_route``: clean
  in 19 minutes, no open net, 386 mm of clock wire.
- Signals then routed with each clock wire copied to special wires and
  detached: ``detailed_route`` 106 min, violations 65949 to 0, clock shapes
  ``nets 4008 same 4008 changed 0``, no open net.
- Plain incremental routing instead left three trunks open with
  ``Number of violations = 0``; special nets held in odb crashed the router
  on exit (signal 11 in ``dbITerm::setAccessPoint``).

==========================  ========  ========  ======
Clock at ss, parasitics     Latest    Earliest  Skew
==========================  ========  ========  ======
Global-route estimate       4.321 ns  3.789 ns  0.532
Clock-only routes           3.654 ns  2.935 ns  0.719
Same wires, signals routed  3.859 ns  3.065 ns  0.794
==========================  ========  ========  ======

The neighbours add 0.266 ns on average (0.055 to 0.492 ns), so balancing on
clock-only routes needs that allowance. Not tested: repair with the clock
held, antenna repair of the 147 clock nets over the ratio, the trunks'
double spacing when held.
