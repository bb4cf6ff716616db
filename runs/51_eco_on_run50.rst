===========================
51 ECO on run 50's base
===========================

``make eco ECO_NUM_THREADS=4`` in the clone of run 50 at be52573 (the ECO
code and patches that main's ``make signoff`` runs), started at 09:24 on
run 50's final database while its whole sign-off run went on. The ECO RTL
patch and the bench patch apply at the new line numbers without fuzz.

The layout script joined the two new flops to existing leaves and chains,
and its antenna rounds cleared three nets::

   eco_layout: cfg_read_reserve$_DFFE_PN1P_ on leaf clk_tree_0_3_2_5_net of clk, 27.3 um from its buffer, 3.442 ns at ss (nearest clk_tree_0_3_2_5_net)
   eco_layout: u_pages.gen_list\[1\].gen_reserve.reserve_armed$_DFF_PN0_ on leaf clk_tree_0_3_2_5_net of clk, 90.3 um from its buffer, 3.442 ns at ss (nearest clk_tree_0_3_3_1_net)
   eco_layout: antenna round 1, 3 nets over the ratio: net7346 net7347 net8921
   eco_layout: antenna round 2, 0 nets over the ratio:
   final slow    setup   0.208 ns  hold   0.384 ns  slew   0  cap   0
   final fast    setup   4.150 ns  hold   0.058 ns  slew   0  cap   0

``make -k eco-compare eco-scan-sim eco-check-faults eco-xcheck
eco-check-utilization`` then passed::

   eco_compare: 80 cells added, 0 moved, 0 removed, 0 resized (80 of at most 250)
   eco_compare: 3392 of 3392 clock nets keep the base's wires, 1 leaves take new flops
   eco_compare: 86981 of 86981 other nets with the base's pins and cells keep the base's wires
   eco_compare: PASS
   scan_sim: PASSED 8 chains, 14158 flops
   XCHECK PASS
   check_floorplan: pass utilization            cells and SRAMs cover 51.7% of the core, at most 70%

Each damaged input of ``eco-check-faults`` failed for its reason. The
picture shows the ECO's final layout (``img/51_eco_final.png``).

==============================  ===========  ===========
Figure                          Run 49       Run 51
==============================  ===========  ===========
Base                            run 48       run 50
Cells added (eco_compare)       78           80
Setup at ss, final (flow)       +0.407 ns    +0.208 ns
Hold at ff, final (flow)        +0.051 ns    +0.058 ns
==============================  ===========  ===========

Not run: the ECO's whole sign-off run and ``make eco-check-clock``, which
needs that run's parasitics. Both stand in signoff/pending as eco_signoff.
