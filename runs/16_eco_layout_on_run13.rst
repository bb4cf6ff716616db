================================================
16 ECO revision's layout on run 13's base layout
================================================

The functional change of the specification's section 10.1 was built as a
layout patch (commit 7b4c3b2, ``make eco`` at four threads) on a copy of
run 13's final database, since the base layout of run 14 was still being
routed. It shows the patch and its checks working, and its figures stand
beside run 13's, not beside a signed-off base.

The new logic (``eco/rmap_read_reserve.sv``) restates the patch's
expressions and is synthesized alone: 33 gates and two flops, which the
scan replacement turns into ``sdfstp_1`` and ``sdfrtp_1``. ``eco/eco_patch.py``
finds its cut points in the base netlist: register outputs, the next state
of the read-ahead free count, the read data of CONFIG bit 16, and the
claim-clear term of the A2 grant, which has no name after mapping and is
found by its truth table beside ``u_window.claim_valid``. Equivalence of the
patched layout against a full synthesis of the patched RTL is sign-off's
equiv check.

The first round placed each new cell at the mean of its connections. Its
cells landed on long wires, up to 209 um from where legalization put them,
and setup into ``read_ahead_reserve`` was -4.26 ns at ss with 2.86 ns of
slew. The second round taps each register output at its nearest buffered
copy, weighs base taps three times, and repairs slew on the new nets after
legalization with every base cell held. The router left ``clk_root_net``
open in the first round; the layout script now routes that net again by
name, which rests on this one observation.

===========================================  ==================  ==================
Figure                                       Run 13 base         ECO on it
===========================================  ==================  ==================
Cells added, moved, removed                                      61, 0, 0 (40 by sign-off)
Clock nets                                   2,300               2,300, unchanged
New flops on existing leaves                                     2 of 2
Scan shift, all chains                       13,939 flops        13,941 flops, no bit lost
Router violations                            0                   0
Setup at ss                                  -0.70 ns            -0.69 ns, same path
Hold at tt, ss, ff                           -0.16, -0.11,       -0.16, -0.10,
                                             -0.09 ns            -0.09 ns
Pins over the slew limit at ss               73                  86
Antenna nets, whole block                    198                 201, none on an ECO net
Equivalence, frozen, placement, routing                          pass
===========================================  ==================  ==================

The project's own ECO checks (``make eco-checks``) compare the ECO database
with the base: cells added or moved, every clock net's driver and sinks,
the leaves of the new flops, and a scan shift simulation through the
updated chains. ``make eco-check-faults`` builds five damaged copies and
requires each check to fail for its reason; all five failed as required
(300 cells moved one site, a new flop on a stray clock net, a base flop
moved to another leaf, a new flop looped out of its chain, and the base
chain report used with the ECO netlist).

Open after this run: 13 more pins over the slew limit, the worst
``eco_reserve48/B`` at 2.74 ns, because the ``reg_wdata[16]`` flop near
y = 155 um drives a 500 um branch and the repair may not buffer base nets.
Not run: the rtl check, gate simulation and the bench on the ECO netlist,
DRC, LVS, sign-off's antenna check and the clock check on the ECO
database. The ``goals`` group was judged only for ``eco_cells``, since a
partial run gives the other locked goals no figure. The layout round took
about 32 minutes, two detailed routes of 10 to 12 minutes each among them.
