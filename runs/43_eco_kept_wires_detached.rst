============================================
43 ECO with kept wires detached, run 34 base
============================================

Run 42's code with the wires of the nets that end with their base pins
detached before ``global_route -end_incremental`` and attached again after
it, laid on run 34's base with four threads. The code was committed after
the run, with its comments reworded and no other change. The machine was
replaced before this record was written, so the build folder, the logs and
the reports are lost, and the figures below were noted from the logs while
the run was read.

``eco_compare`` passed: 3,183 of 3,183 clock nets and 85,947 of 85,947
other nets with the base's pins and cells keep the base's wires, with 69
cells added and none moved. The final stage gave setup +0.147 ns and hold
+0.351 ns at ss, and hold +0.055 ns at ff, by the flow's extraction.

A whole ECO sign-off run with ``--record`` was started on it. Its outcome
is not known, because the machine was replaced before it was read. The
layout was not kept: the repair of the reply sequencer that followed
changes the base RTL, so both revisions are laid out again.

==============================  ===========  ===========
Figure                          Run 42       Run 43
==============================  ===========  ===========
Other nets with other wires     5            0
Cells added (eco_compare)       74           69
Setup at ss (flow)              not noted    +0.147 ns
Hold at ff (flow)               not noted    +0.055 ns
==============================  ===========  ===========
