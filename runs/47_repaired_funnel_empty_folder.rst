=============================================
47 Present RTL from an empty folder, stopped
=============================================

``make gds feed-points`` at commit 40ad60b (the repaired reply sequencer and
the funnel's own list of pages to free) in a clone whose build folder began
empty, eight threads, started at 04:59. It stopped in the repair round, so
this record gives the stages reached. The flow's synthesis
gave 77,383 cells and 14,156 flops. Placement read -0.18 ns at ss, and the
tree stage balanced to a latest sink of 3.784 ns at ss (run 34: 3.811 ns).
The tree stage's repair ended as below::

   0*    |  0 |   0 |   0 | 0 |   0 | +0.0% | -2.895 | -447.5 | -426.5 | 686 | u_reply.place_header\[5\]$_SDFF_PP0_/D
   final |  7 | 804 | 172 | 1 | 106 | +0.1% | -0.292 |  -41.2 |   -0.6 |   5 | u_reply.place_header\[5\]$_SDFF_PP0_/D

Global routing ended with no overflow (31.58% of 3,017,573 resources used),
four antenna nets and this timing::

   worst slack max -0.12
   worst slack min 0.05
   tns max -0.55

Detailed routing converged in 68 minutes (``Number of violations = 0``).
On the routed layout, by the flow's extraction, the repair round began
with::

   before slow    setup   0.419 ns  hold   0.279 ns  slew   0  cap   0
   before typical setup   3.393 ns  hold   0.104 ns  slew   0  cap   0
   before fast    setup   4.261 ns  hold   0.051 ns  slew   0  cap   0
   route_repair: 200 nets over the antenna ratio before repair

It found no setup or hold violation and seven slew pins, changed no
instance, and then stopped in its detailed route::

   route_repair: instances new 0, resized 0, moved 0, rewired 0
   [ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker.
   Error: route_repair.tcl, 214 DRT-0053

The router's stop is not diagnosed, and flow/run_again.sh retries only on
DRT-1231, so make ended there at 08:18. The antenna nets were not compared with
run 31's count after its routes. The hold round, the final stage, the GDS
and every sign-off run did not run. The picture shows the placement after
the tree stage (``img/47_tree_stage.png``).

==============================  ===========  ===========  ===========
Figure                          Run 31       Run 46       Run 47
==============================  ===========  ===========  ===========
Setup at placement, ss          not noted    -0.20 ns     -0.18 ns
Setup at the tree stage, ss     -0.37 ns     -0.14 ns     -0.29 ns
Setup at global route, ss       -0.14 ns     -0.10 ns     -0.12 ns
Hold at global route            +0.04 ns     +0.05 ns     +0.05 ns
Overflow                        0            0            0
Detailed route violations       not noted    not reached  0
Setup at ss after routing       not noted    not reached  +0.419 ns
Hold at ff after routing        not noted    not reached  +0.051 ns
==============================  ===========  ===========  ===========
