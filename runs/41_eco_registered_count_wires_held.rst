====================================================
41 ECO flag from the registered count, wires held
====================================================

Run 40's code with the placement blockages removed before each placement
check, laid on run 34's base (``make eco BUILD_DIR=build/rmap_v11
ECO_BUILD=build/rmap_v16_eco``, four threads, 37 minutes with the final
stage). The new flops take leaves 34 and 82 um from their buffers, and no
unchanged base net has wire under a new cell::

   eco_layout: 1482321 li1 and met1 wire shapes read in 467 tiles
   eco_layout: cfg_read_reserve$_DFFE_PN1P_ on leaf clk_tree_0_3_0_1_net of clk, 33.9 um from its buffer, 3.413 ns at ss
   eco_layout: u_pages.gen_list\[1\].gen_reserve.reserve_armed$_DFF_PN0_ on leaf clk_tree_0_3_2_3_net of clk, 81.8 um from its buffer, 3.516 ns at ss
   eco_layout: no base net but the changed ones has wire under a new cell
   eco_layout: 69 cells added, wires of 42 nets removed
   eco_layout: route round 0 holds the wires of 89119 nets
   [INFO DRT-0199]   Number of violations = 1013.
   [INFO DRT-0199]   Number of violations = 0.
   eco_layout: antenna round 1, 5 nets over the ratio: net2101 net2655 net7471 eco_reserve_07 net9085
   eco_layout: route round 1 holds the wires of 89227 nets
   eco_layout: antenna round 2, 0 nets over the ratio:
   final slow    setup   0.147 ns  hold   0.351 ns  slew   0  cap   0
   final fast    setup   3.886 ns  hold   0.055 ns  slew   0  cap   0

The detailed routes converged with every unchanged wire held, the first
in six iterations and the antenna round's in four, and every connected net
has a wire (run 38 left 16 without). Sign-off's antenna and slack checks
(``--only antenna,slack``) pass on it, and the pending row of run 36 no
longer matches anything::

   PASS  antenna      1 of 1 items passed, 137 s
   FAIL  slack        42 of 43 items passed, 276 s
           fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row rmap_target_eco:slack:setup/func/ss_100C_1v60: remove the row
   figures: period_ns=13.333 setup_slack_ns=0.15285 hold_slack_ns=0.055321

The worst setup path at ss is now the base's own (``sf1_tx_ready`` to
``u_reply.retire_count[5]``, +0.153 ns; base: +0.152 ns), so the row left
signoff/pending. ``eco_compare.py``, which now fails on any base net with
its base pins and other wires, failed on five::

   eco_compare: 74 cells added, 0 moved, 0 removed, 0 resized (74 of at most 250)
   eco_compare: 3183 of 3183 clock nets keep the base's wires, 2 leaves take new flops
   eco_compare: 85942 of 85947 other nets with the base's pins and cells keep the base's wires
   eco_compare: FAIL wire of net a1_pages[0] differs from the base: 7 segments added and 22 lost
   eco_compare: FAIL wire of net oldest_reply_port[0] differs from the base: 27 segments added and 32 lost
   eco_compare: FAIL wire of net oldest_reply_port[1] differs from the base: 9 segments added and 1 lost
   eco_compare: FAIL wire of net oldest_reply_valid differs from the base: 12 segments added and 19 lost
   eco_compare: FAIL wire of net reg_address[7] differs from the base: 8 segments added and 4 lost

Each of the five first took a new load, which then moved to a nearer copy
of the same signal (a buffer of the base), so the net ended with its base
pins but had been marked changed and was routed again. The routing step now
compares each marked net's pins with those read before the edits and keeps
the wire of any net whose pins are the base's (run 42). The same check run on
run 36's layout fails on 151 nets. The layout picture is
``img/41_eco_routed.png``.

============================  ===========  ===========
Figure                        Run 36       Run 41
============================  ===========  ===========
Setup at ss (sign-off)        -0.093 ns    +0.153 ns
Hold at ff (sign-off)         +0.055 ns    +0.055 ns
Cells added (eco_compare)     60           74
Diodes                        3            5
Other nets with other wires   151          5
============================  ===========  ===========
