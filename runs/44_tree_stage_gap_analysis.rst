==================================================
44 Tree-stage clock estimate against sign-off
==================================================

Run 34's tree stage balanced to a latest sink of 3.811 ns at ss, where the
clock check on sign-off's parasitics of the routed layout reads 3.598 ns.
This record traces the 0.213 ns. No flow stage ran. OpenSTA in OpenROAD read
run 34's databases at ss with the func SDC, propagated clocks and the 0.95
and 1.05 derates, with either the tree stage's own estimate (global route,
``estimate_parasitics -global_routing``, the flow's layer values) or sign-off's
SPEF (``build/signoff/full34b``). Spliced SPEF files then put one side's values
of chosen nets into the other.

The estimate reproduces the tree stage (3.816 ns on ``4_2_cts_balance.odb``,
the logged 3.811 ns having been read before the last round's 19 delay
buffers), and sign-off's file reproduces the clock check (3.598 ns). With
every clock net of sign-off's file replaced by the estimate, the final layout
reads 3.798 ns, exactly what the estimate reads on it, which checks the
splicing. The estimate's ``-spef_file`` writer leaves out about 0.9 fF at
each pin node, which had to be added back.

The gap is set out below.

============================================  ===========
Cause                                         Share (ns)
============================================  ===========
Trunk nets under the spine rule (five)        +0.132
Balance-chain nets (1,467 ``clk_delay_net``)  +0.068
Layout changes after the tree stage           +0.018
Other clock nets                              +0.001
Logged figure before the last round           -0.005
Via resistance, derates, tree cells           none
============================================  ===========

The trunk error is one of capacitance. The estimate gives the spine rule's
nets 1.2 to 1.8 times sign-off's capacitance, since it does not see the
doubled spacing, and that alone makes the tree 0.173 ns later. It also
halves their resistance for the doubled width, while sign-off's extraction
gives them about 0.232 ohm/um, the value of a default-width wire (0.085
ohm/um in the estimate), which gives back about 0.04 ns. The balance chains
are short nets laid on met1 and met2 (3.4 um each on average), which the
global route counts from gcell to gcell on the clock layers: 3.10 pF in the
estimate against 1.05 pF extracted.

With sign-off's values for the trunks and the chains put into the tree
stage's estimate, it reads 3.562 ns, 0.036 ns under sign-off. These are upper
bounds of what a change of the estimate can gain, since those values come
from the final routes. The rest comes from clock nets that the later stages
moved onto met1 and met2 (65% of the tree and leaf-gate wiring in the final
layout, against met3 and met4 in the global route's guides). Sign-off's
latest sink lies on such a branch: ``clk_gate_20_0_net`` has 760 of its
1,131 um on met1 and met2 and 12 diodes, and a wire delay of 0.202 ns
against 0.042 ns in the estimate.

The next attempt at the 30 ps agreement therefore holds the clock tree's
routes from the tree stage on, as the trunks are held now, and estimates
the trunks and the chains from their own routes. Whether sign-off's
extraction means to give the double-width trunks single-width resistance
is inferred from the per-net figures, not from the extractor's source;
a width-aware extraction would read about 0.03 ns earlier.

No layout was written, so there is no picture.
