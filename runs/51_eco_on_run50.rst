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

Sign-off
--------

The whole sign-off run of the ECO revision on this layout, with its frozen
layout compared against run 50's final database (``signoff run
signoff/rmap_target_eco.toml -D build=build/rmap_target_eco -D
base=build/rmap_target --record``, the command of ``make eco-signoff`` with
--record, at 4822e38, 74 min), ends::

   PASS  lvs          10 of 10 items passed, 2439 s
   PASS  drc          3 of 3 items passed, 4447 s
   figures: ... synth_cells=76792 ... power_mw=171.69 ... setup_slack_ns=0.20827 hold_slack_ns=0.057898 ... eco_cells=77
   SIGNOFF PASS rmap_target_eco: 31 passed; not applicable: levels, faults, record

The ECO rows of runs/signoff.csv are renewed by it. Sign-off counts 77
cells of the change, the project's comparison 80, which also counts the
three antenna diodes (``sky130_fd_sc_hd__diode_2``) of the first antenna
round. ``make
eco-check-clock`` on that run's parasitics then passed at every corner in
both modes::

   check_clock: ss_100C_1v60 func clk     14088     16      3.242      3.615      3.396      0.373  u_window.entry_instruction[53]$_DFF_P_/CLK
   check_clock: tt_025C_1v80 func clk     14088     16      1.813      1.989      1.897      0.176  ra_write_data[92]$_DFFE_PP_/CLK
   check_clock: ff_n40C_1v95 func clk     14088     16      1.183      1.318      1.247      0.135  ra_write_data[92]$_DFFE_PP_/CLK

The two new flops leave the base's latest sink and skew as they were
(run 50: 3.615 ns and 0.373 ns at ss). With this, every check of the ECO
revision has passed on this layout, and eco_signoff leaves
signoff/pending.

Run 49's whole run was stopped before its verdict, and its clock check
failed on skew at ss. The two are compared below.

==============================  ===========  =======================
Sign-off figure                 Run 49       Run 51
==============================  ===========  =======================
Verdict                         none         SIGNOFF PASS, 31 passed
Setup at ss                     --           +0.208 ns
Hold                            --           +0.058 ns
DRC time                        --           4,447 s
Clock skew at ss                0.801 ns     0.373 ns
==============================  ===========  =======================

``make views-eco`` then wrote and checked the 15 views of this layout
(``views-eco: PASS 15 views from build/rmap_target_eco/6_final.odb``).

The release run on the same layout (``make release-eco``'s command,
``signoff run signoff/rmap_target_eco.toml --release``, at 92acbc3, after
the base's and not beside it, 81 min) ended::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rmap_target_eco: 32 passed; not applicable: levels, faults
