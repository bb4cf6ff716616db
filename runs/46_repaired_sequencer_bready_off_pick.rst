===================================================
46 Hold off the start pick, stopped in detail route
===================================================

``make gds feed-points`` at commit f840898 (the hold of ``axi_bready``
registered from the waiting replies alone) in the clone of run 45, its
build folder emptied first, eight threads. The flow's synthesis gave 76,386
cells. The path of run 45 left the top of the list, and the tree stage's
repair ended at -0.141 ns, above run 31's -0.37 ns::

   0* | 0 |   0 |   0 | 0 |   0 | +0.0% | -3.219 | -337.3 | -783.1 | 792 | u_window.gen_entry\[5\].u_payload_gate.u_gate/GATE
final | 4 | 870 | 176 | 0 | 114 | +0.1% | -0.141 |  -39.5 |   -0.2 |   3 | u_reply.place_header\[5\]$_SDFF_PP0_/D

Global routing ended with no overflow (30.87% of 3,017,598 resources used)
and its timing report reads::

   worst slack max -0.10
   worst slack min 0.05
   tns max -0.23

The run was stopped in detailed routing, after 20 minutes, when the
ack_latency run's new failed-read case showed an acknowledgment 20 ready
cycles after its response (commit 5bc2977). That needs a change of the
transmit funnel (commit 40ad60b), so the layout was begun again from an
empty folder (run 47). Its databases were not kept, so there is no layout
picture.

==============================  ===========  ===========  ===========
Figure                          Run 31       Run 45       Run 46
==============================  ===========  ===========  ===========
Setup at placement, ss          not noted    -0.22 ns     -0.20 ns
Setup at the tree stage, ss     -0.37 ns     -1.27 ns     -0.14 ns
Setup at global route, ss       -0.14 ns     not reached  -0.10 ns
Hold at global route            +0.04 ns     not reached  +0.05 ns
Overflow                        0            not reached  0
==============================  ===========  ===========  ===========
