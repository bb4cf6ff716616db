==================================================
42 ECO layout of commit 428d9f5, kept-pins filter
==================================================

The ECO layout step of commit 428d9f5, which compares each marked net's pins
with those read before the edits and keeps the wire of a net that ends with
its base pins, laid on run 34's base with four threads, followed by the
ECO's whole sign-off run (``--record`` left out) and ``make eco-checks``.
The machine was replaced before this record was written, so the build
folder, the logs and the reports are lost. The figures below were noted
from the logs while the run was read.

The filter found the five nets of run 41 with their base pins, but they
still came out with other wires. The incremental global route
(``global_route -end_incremental``) removes the wire of every net whose
pins were touched during the edits, whatever its pins are at the end, so
the filter alone cannot keep them. ``eco_compare`` therefore failed on the
same five nets as in run 41.

The whole ECO sign-off run passed 31 checks and failed one, ``record``,
whose wire length (6.5704e6 um) fell outside the limits recorded for
release 1.0's ECO layout (6.8247e6 um) in runs/signoff.csv. That row had
not been renewed for run 34's base, whose own rows were renewed at commit
d214069.

==============================  ===========  ===========
Figure                          Run 41       Run 42
==============================  ===========  ===========
Other nets with other wires     5            5
Whole ECO sign-off run          not run      31 passed, record failed
==============================  ===========  ===========

Not kept: run 43 detaches the kept wires around the incremental global
route.
