==============================================
38 Trial: ECO with every unchanged wire held
==============================================

The ECO holds only the clock wires through its detailed routes, so the
router may move any other base net beside a new cell (117 such nets in run
35, 151 in run 36). This trial held every base net's wire but those of the
nets that the ECO changes and of the nets with li1, mcon or met1 shapes
over a new cell's outline, which were removed and routed again. A held wire
over a new cell leaves shorts that the router cannot clear (run 32). The
trial ran in a scratch checkout on run 34's base with four threads, twice:
first with run 36's logic, then with run 37's logic and the nets under the
new cells marked changed for the incremental global route (one pin taken
off and put back), since their pins do not change.

The detailed routes converged with about 89,000 nets held (second try)::

   eco_layout: 117 base nets have li1 or met1 wire over a new cell and are routed again
   eco_layout: route round 0 holds the wires of 89006 nets
   [INFO DRT-0199]   Number of violations = 3217.
   [INFO DRT-0199]   Number of violations = 0.
   eco_layout: route round 1 holds the wires of 88990 nets
   [INFO DRT-0199]   Number of violations = 0.

Both tries then stopped at the check that every connected net has a wire.
The first left 21 nets without one, the second 16::

   Error: eco_layout.tcl, 829 eco_layout: 16 connected nets have no wire: _009565_, _017005_, _017008_, _017009_, _034180_, _034660_, ...

These are nets whose wires the trial removed and which neither route laid
again. Why the incremental global route gave them no guides, even when
marked changed, has not been traced. The trial's code was not kept. Held
this way, the ECO would still route again the 116 or 117 nets under its
cells, about as many as the router moves now, so the whole method gains
only if the cells are also kept off base wires, or the conflict is judged
on the cells' own li1 and met1 shapes rather than their outlines.

The trial is set against run 36 below.

================================  ===============  ===============
Figure                            Run 36           Run 38, second
================================  ===============  ===============
Base wires held in the routes     clock nets       about 89,000
Violations after the first route  0                0
Nets rerouted for new cells       not counted      117
Connected nets without wire       0                16
================================  ===============  ===============

No final layout was written, so there is no picture.
