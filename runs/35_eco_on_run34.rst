==============================
35 ECO laid on run 34's base
==============================

The ECO was laid on run 34's final database (``make eco
BUILD_DIR=build/rmap_v11 ECO_BUILD=build/rmap_v11_eco``, four threads, at
commit 0632964), with the scan stitching that takes only the shortest
chains of the new flop's clock.

Layout
------

::

   eco_layout: cfg_read_reserve$_DFFE_PN1P_ on leaf clk_tree_0_3_2_1_net of clk, 95.8 um from its buffer, 3.502 ns at ss (nearest clk_tree_0_3_0_0_net)
   eco_layout: read_ahead_reserve$_DFF_PN0_ on leaf clk_tree_0_3_5_1_net of clk, 14.6 um from its buffer, 3.424 ns at ss (nearest clk_tree_0_3_5_1_net)
   eco_layout: cfg_read_reserve$_DFFE_PN1P_ in chain 1 after reg_rdata\[16\]$_DFFE_PN0P_ (1991 flops; shortest of its clock had 1990)
   eco_layout: read_ahead_reserve$_DFF_PN0_ in chain 3 after read_ahead_held\[18\]$_DFF_PN0_ (1991 flops; shortest of its clock had 1990)
   eco_layout: 57 cells added, wires of 41 nets removed

The layout and final stage took 28 minutes (16:21 to 16:49 with the GDS).
The checks that were run on it:

- ``make eco-check-utilization``: ``check_floorplan: pass scan_balance
  chains 0 to 6 differ by at most one flop`` (lengths 1990 1991 1991 1991
  1991 1990 1991 86), ``check_floorplan: PASSED``. Runs 29 and 32 failed
  this item (chain 1 at 1,992).
- ``make eco-compare``: 58 cells added, 0 moved, 0 removed, 0 resized;
  ``3183 of 3183 clock nets keep the base's wires, 2 leaves take new
  flops``; ``117 of 85945 other nets with the base's pins and cells have
  other wires``; PASS.

The ECO's final stage, on its own extraction, already read the miss
below and left one antenna net::

   final: 5 clock trunks whole, 0 nets routed again
   final: 1 nets over the antenna ratio
   final slow    setup  -0.284 ns  hold   0.351 ns  slew   0  cap   0

The net over the ratio is ``net2655``, the scan-enable net of a group of
registers (``cfg_key``, ``cmd_address`` and others), which gained the new
register ``cfg_read_reserve``'s ``SCE`` pin and so was routed again: its
met2 side-area ratio at ``cmd_address[103]``'s pin is 427.37 against 400.
The ECO's antenna rounds did not report it (``antenna round 1, 1 changed
nets over the ratio: eco_reserve_tap2``, then ``antenna round 2, 0 changed
nets over the ratio``); the second round may check only the nets that the
first changed, but why the net was missed has not been traced. It is listed in signoff/pending; sign-off's antenna check was not run on
this layout.

The other ECO checks were run after, on the same databases
(``make eco-scan-sim eco-xcheck eco-check-clock``, the clock check on the
parasitics of the partial sign-off run below)::

   scan_sim: PASSED 8 chains, 14021 flops
   XCHECK PASS
   check_clock: ss_100C_1v60 func clk     13951     16      2.942      3.600      3.352      0.658  u_window.entry_transaction[17]$_DFF_P_/CLK
   check_clock: PASSED at every corner and mode

The ECO revision's latest sink at ss is 3.600 ns, within the aim of
3.70 ns. ``make eco-check-faults`` on this layout: each of its six
damaged inputs fails for its reason (moved cells, a moved clock wire, a
stray clock, another leaf, an unstitched flop, the base's chain report).

Setup
-----

Sign-off's placement, routing, power, slack, frozen and goals checks were
run on it (``signoff run signoff/rmap_target_eco.toml --only ...``; the
goals check errs there because the bench's figures are not measured by
those checks)::

   PASS  frozen       7 of 7 items passed, 344 s
   FAIL  slack        41 of 42 items passed, 617 s
           fail setup/func/ss_100C_1v60: -0.2841 ns (at least 0), u_window.state[6]$_DFFE_PN0P_/Q to read_ahead_reserve$_DFF_PN0_/D; 1 of 28538 endpoints miss, by 0.2841 ns in all
   PASS  routing      6 of 6 items passed, 739 s

The run was made with ``--record``; the ECO's rows it wrote into
runs/signoff.csv were put back to release 1.0's, since this layout fails.
The whole ECO sign-off run started beside it was stopped, as the slack
check had already failed.

The path (setup report at ss, func mode): the launch register
``u_window.state[6]`` hangs from ``clk_tree_2_0_0_7`` and is clocked at
3.731 ns with the late derate; the capture leaf ``clk_tree_0_3_5_1``, with
its two balance delays, at 3.264 ns with the early derate, and the path gets 0.108 ns of
reconvergence credit. From Q to D the path takes 11.36 ns, of which the new
cells take the last 0.67 ns (``eco_reserve52`` o21a_1 0.518 ns,
``eco_reserve53`` nor4_4 0.148 ns) after a base ``xor2_1`` whose output
edge is 0.566 ns; the scan flop's setup at ss is 0.670 ns.

A later leaf cannot close it. Sign-off's latest sink at ss is 3.598 ns,
0.174 ns after the chosen leaf, and the miss needs 0.30 ns of capture edge
(0.284 ns through the early derate). On release 1.0's base the same rule
passed (+0.046 ns, run 29) because the launch leaf stood 50 ps ahead of
the capture leaf; the tree on direct paths puts this launch register on a
late branch. The ECO's setup repair (sizing only, on placement estimates of
the new nets, margin 0.8 ns) changed no cell (``RSZ-0062 Unable to repair
all setup violations``).

A what-if in OpenSTA (not a check; sign-off's ss parasitics of this
layout, the func SDC, outside the flow) put numbers on the means at hand:
sizing ``eco_reserve52`` from o21a_1 to o21a_4 moves the slack from
-0.2841 to -0.2291 ns (parasitics of its input nets not re-extracted), and
then the path's last stages read::

   0.061    0.613    0.573   14.522 ^ _068987_/Y (sky130_fd_sc_hd__nor2_4)
   0.018    0.631    0.781   15.302 ^ _068988_/X (sky130_fd_sc_hd__xor2_1)
   0.014    0.104    0.466   15.769 ^ eco_reserve52/X (sky130_fd_sc_hd__o21a_4)
   0.013    0.151    0.094   15.863 v eco_reserve53/Y (sky130_fd_sc_hd__nor4_4)

The latest leaf of the tree would give at most 0.165 ns more at ss (its
3.598 ns against the chosen 3.424 ns, through the early derate). Both
together leave about 0.06 ns to find in the frozen base gate
``_068988_`` (xor2_1, 0.78 ns with a 0.63 ns output edge), which the ECO
might relieve by computing that term itself with a stronger copy of the
gate on its own net.

Open
----

The ECO revision on main misses setup at ss by 0.284 ns and is listed in
signoff/pending. The new path must get faster: repair it on the base's
extraction with buffering allowed for the new cells, and check sign-off's
slack before the whole run. The 117 signal nets that the router laid again
beside the new routes remain (the issue asks the ECO to keep every wire of
every net that it does not change), and the antenna net above.

Picture
-------

.. image:: img/35_eco_routed.png

The routed GDS of the ECO revision (``scripts/gds_image.py``); the 57 new
cells lie in the central region and do not show at this scale.
