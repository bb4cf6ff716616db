==================================
15 Admission path after the pick
==================================

Run 13 missed setup at ss by 0.70 ns on the path from ``u_admit.pick[1]`` to
``a1_access``, and the clock tree stage of run 14 missed by 0.49 to 0.86 ns
on a few endpoints. The launch and capture clocks arrive at about
3.6 ns at both ends, so the data path of 12.7 ns after the launching edge
was the cause. It ran from the one-hot pick through a 4:1 mux of the four
parsers' 40-bit address and end, with four long-wire buffers on the way,
then through the compares against the 8 active ranges, their OR and the
status choice.

The pick register now also holds the picked command's address and end,
loaded through the arbiter's choice one cycle earlier (commit c5d7a8c). The
parser holds its descriptor until it sees its grant, and a port is chosen
only while its grant is low, so the copies equal the descriptor in A1. The
A1 path now starts at these flops and the mux no longer lies ahead of the
compares. Write, reply, status, length and page count are still taken by
the pick in A1.

The figures come from the flow's synthesis (``make synth``) and OpenSTA on
the netlist at ss_100C_1v60 with ideal clocks and no wires, a period of
13.333 ns, 0.4 ns setup uncertainty and a late derate of 1.05. The cell
counts leave out the launching flop.

=====================================  ======================  ======================
Figure                                 Before                  After
=====================================  ======================  ======================
Worst path to ``a1_access``            7.80 ns, 22 cells       5.84 ns, 16 cells
Startpoint                             ``u_admit.pick[0]``     ``u_admit.pick_end[28]``
Worst path to ``a1_status``            7.69 ns, 21 cells       6.09 ns, 16 cells
Worst path to ``a1_refused``           7.65 ns, 21 cells       5.76 ns, 15 cells
Worst path to ``a1_pages``             4.70 ns, 10 cells       4.06 ns, 14 cells
Worst path to the other A1 registers   5.09 ns (``a1_length``) 2.55 ns (``a1_length``)
Worst path to the new pick copies      none                    4.88 ns, 14 cells
Slack of the worst A1 endpoint         +4.95 ns                +6.70 ns
Cells                                  76,266                  76,336
Flops                                  13,939                  14,019
Cell area without the SRAMs            587,890 um2             587,760 um2
=====================================  ======================  ======================

The A1 endpoints gain 1.6 to 2.0 ns without wires. The part removed from
the routed path of run 13 is the mux with its fanout buffers and the four
long-wire buffers, about a third of its 35 cells and its 1.3 ns of wire, so
about 4 ns is expected on the layout (an estimate, not a measurement). The choice now drives 80 flops a cycle
ahead of A1, with 8 ns of slack.

The bench passes its 12 runs with unchanged figures (982 and 985 words per
1,000 cycles, acknowledgment latency 4). Sign-off's function checks pass
with coverage and mutants as before:

::

   PASS  coverage     3 of 3 items passed, 164 s
   PASS  mutants      2 of 2 items passed, 528 s

=====================================  ======================  ======================
Function check                         Before                  After
=====================================  ======================  ======================
Lines covered                          99.86%                  99.86% (1,457 of 1,459)
Branches covered                       99.55%                  99.55% (659 of 662)
Mutants caught, all                    27 of 30                27 of 30
Mutants caught, control                19 of 20                20 of 20
=====================================  ======================  ======================

The ECO revision's RTL patch still applies without fuzz, since it touches
none of the changed lines, and its bench passes all 15 runs.

A bounded sequential miter of the old and the new ``rmap_admit`` compares
every output in every cycle from reset, with the range clock gate replaced
by a plain clock so that the active ranges may change in any cycle. It
assumes only that a parser's address and end stay unchanged in the cycle
after one in which its descriptor is valid and not granted. SBY with
smtbmc and z3 found no difference to a depth of 24 cycles. Without that
assumption it finds a difference at step 3, which shows that the miter
can fail. An unbounded proof with abc pdr gave no result within 1,000 s, so
the equivalence is shown to 24 cycles only. The miter ran from the build folder and is not kept in the
repository.

Not checked: the change on a placed or routed layout, the scan chains with
the 80 new flops, and the ECO revision's netlist.

Layout to global route
----------------------

The changed RTL was taken through the flow of run 14 to global routing in
a build folder of its own (commit f3529ed, four threads), beside run 14's
layout of the unchanged RTL. Setup repair after the tree still missed on a
few endpoints, and repair on global routes then met setup on every endpoint.
The figures below come from the stage reports, on global routes with the
slow corner's wire spread.

================================  ================  ================
Figure at ss                      Run 14 (old RTL)  This run
================================  ================  ================
Setup after repair on the tree    -0.86 ns          -0.71 ns
Setup after repair on routes      -0.43 ns          +0.007 ns
Setup after antenna diodes        -0.59 ns          -0.07 ns
Hold                              +0.04 ns          +0.04 ns
Overflow                          0                 0
Antenna nets                      7                 12
Tree: latest sink, skew           4.09, 0.73 ns     4.24, 0.81 ns
================================  ================  ================

The diodes that the antenna repair puts on long nets after timing repair
cost 0.07 ns on one path, which the repair round on the routed design is
there to take back. The layout was not taken further in this run.
