run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
01_first_synthesis,b4345d4,synth,,,,,,634719,82633 cells and 15118 flops; design file list lacked rmap_funnel.sv at first
02_macro_columns,b4345d4,global_place,,,,,,,gaps 59.80 um found by the floorplan check; columns now rounded up to 60.26 um
03_global_placement,b4345d4,global_place,,,,,,,ports now in the wirelength and density 0.40; port buffers added
04_fanout_before_placement,b4345d4,place,,,,,,,repair stalled on 15191-pin nets; fanout split before placement and scan enable left free
05_placed_timing,b4345d4,place,-0.311,-1.87,0.12,,,938051,capture flops at their dout1 pins; area is cells and taps without SRAMs
05_placed_timing_depth12,c5bfb9f,place,-0.65,-1.60,0.13,,,,WINDOW_DEPTH 12 with the read-ahead and reset fixes; worst path u_reply.fetch3_valid to bready_hold
06_trial_clock_tree,b4345d4,cts,-2.20,-57.48,-0.26,,,,stock tree with SRAMs on leaves; insertion 4.63 ns mean and skew 1.23 ns at ss; no repair
07_scan_chains,8df0881,global_place,,,,,,,8 chains by placement: 2147 to 2148 flops on clk and 86 on pclk; flush passes and fails on a cut chain
08_designed_clock_tree,8df0881,cts,-0.20,-0.26,0.04,,,1021561,designed trunk and 64 taps with delay balancing; insertion 4.94 ns and skew 0.98 ns at ss miss 3.8 and 0.7
09_global_route,8df0881,global_route,-0.69,-6.72,0.02,0,,1062698,capacity held back 0.45/0.35 gave 8751 overflows and 0.2 gave 198; routing-driven placement gave 0; repair on global routes leaves 129 slew faults and 112 antenna nets
10_bench_fixes,c5bfb9f,bench,,,,,,,read-ahead release and fair page claim took tx from 650 to 985; resets on tx_eop and axi_wlast pass xcheck and random starts
11_scripted_clock_tree,87d2ce2,cts,-0.09,-0.16,0.04,,,,scripted trunks and leaves; insertion 3.62 ns and skew 0.69 ns at ss; 46 sinks over 150 ps slew at tt
12_first_detailed_route,a08a34f,final,-0.70,-5.82,-0.16,0,15396,906078,router capped at four iterations; repair on routes stops at RSZ-0074; IR 0.44%; LVS 987 shorts; 188 antenna nets
13_detailed_route_to_the_end,f14fb71,final,-0.70,-5.75,-0.16,0,0,906078,router uncapped: 0 violations after 13 iterations in one hour; routing DRC and LVS pass; 198 antenna nets; clock tree misses on routed parasitics
14_spine_and_balanced_tree,4a9988f,final,-0.90,-1.88,0.02,0,0,928785,spine and three-level tree balanced on global routes; tree stage 4.09 ns and signoff 4.30 ns insertion at ss; skew 1.17 ns ss and 0.54 tt; hold met everywhere; 209 antenna nets; 600 clock pins over 150 ps at tt
15_admission_pick_fields,f3529ed,global_route,-0.07,-0.27,0.04,0,,587760,76336 cells and 14019 flops; address and end copied with the pick; worst A1 path 7.80 to 6.09 ns at ss without wires; setup met on routes before the antenna diodes
16_eco_layout_on_run13,7b4c3b2,final,-0.69,,-0.16,,0,,ECO layout patch on run 13's base: 61 cells added and none moved; clock nets unchanged; equiv frozen placement routing pass; 13 more slew pins
17_repair_round_on_run13,2668467,route_repair,-0.87,,0.03,,0,,repair round on run 13's routed layout with signoff's extraction: hold met at every corner and antennas 198 to 0; setup 0.17 ns worse and 129 slew pins after rerouting 8455 nets; 178 min
18_leaf_span_and_repair_round,13d705a,final,0.265,0.00,0.022,0,1,952179,run 15 RTL with leaves of at most 200 um and scan hop buffers; repair round with scripted diodes; setup and hold met in sign-off; clock-pin slew and electrical met; one open clock trunk from the repair round; 3 antenna nets
19_eco_on_run18,426f346,eco,-0.282,,0.015,,0,,ECO layout on run 18 first base: 49 cells added and none moved; frozen equiv routing drc lvs pass; setup -0.28 ns on the new register and 21 slew pins on ECO nets
18b_trunks_routed_in_final,426f346,final,0.265,0.00,0.019,0,0,952179,same repaired layout with the clock trunks routed again in the final stage; 29 sign-off checks pass; antenna (3 SRAM input nets) open; clock check fails at ss only (4.05 ns and 0.83 ns)
20_clock_trim_and_pin_buffers,f4bf526,final,0.026,0.00,0.050,0,0,952425,run 18 global routes routed again; repair round with 474 balance delays trimmed and 17 SRAM pin buffers; hold round with 126 hold buffers and 5 antenna pin buffers; SIGNOFF PASS (31 checks); clock check fails at ss (3.945 ns and 0.713 ns)
21_eco_on_run20,c441650,eco,-0.137,,0.049,,,,ECO layout on run 20 final: 71 cells added and none moved; electrical antenna frozen equiv pass; setup -0.137 ns on the new register
22_gate_feed_beside_driver,0663398,final,0.165,0.00,0.045,0,0,951161,gate feed buffer placed beside its driver; repair round from run 20 detailed route; SIGNOFF PASS (31 checks) in make signoff; clock at ss by the rising edge 4.062 ns and 0.748 ns (missed; the check of that commit read 3.796 and 0.565 by the midpoint)
23_eco_on_run22,c441650,eco,0.019,,0.045,,0,,ECO layout on run 22 final: 70 cells added (sign-off) and none moved; SIGNOFF PASS rmap_target_eco (31 checks) with --record; base clock rows apply (same tree)
24_trim_by_rising_edge,0a9cfd7,final,0.157,0.00,0.037,0,0,951970,clock trim and check by the rising edge: 273 delays trimmed; SIGNOFF PASS (31 checks); clock at ss 3.855 ns (missed by 55 ps) and skew 0.542 ns on the final extraction (same as sign-off's)
25_second_clock_pass,b93d827,final,0.123,0.00,0.026,0,,,second clock pass in the hold round (90 delays trimmed above 3.7 ns; SRAM leaves and one far branch split onto feeds); SRAM clock pins 3.592 ns but registers on the split driver 3.846 ns at ss (flow extraction); sign-off stopped: FAIL parasitics on clk_feed_1_net (unrouted)
26_hold_round_routes_every_net,3b6eff2,final,0.134,0.00,0.028,0,0,952241,hold round opens the incremental route before the clock pass and stops on a connected net without a wire; SIGNOFF PASS (31 checks) in make signoff; own checks pass but the clock check at ss: 3.837 ns at range_base[243] (behind a clock gate) and skew 0.525 ns
27_eco_on_run26,c441650,eco,0.038,,0.027,,0,952965,ECO layout on run 26 final in make signoff: 70 cells added and none moved; SIGNOFF PASS rmap_target_eco (32 checks); base clock item applies (same tree)
28_gate_buffer_and_far_feeds,be684c9,final,0.095,0.00,0.031,0,0,952336,hold round: clkbuf_16 behind the one late gate with a slow edge and leaf feeds only from 600 um; SIGNOFF PASS (31 checks) in make signoff and every own check passes; clock at ss 3.790 ns (10 ps under the limit) and skew 0.478 ns
29_eco_leaf_by_arrival,9b731c1,eco,0.046,,0.031,,0,953063,ECO layout on run 28 final: the script of c441650 misses setup by 0.019 ns at ss (read_ahead_reserve on its nearest leaf; FAIL slack in the clean clone); with each new register on the latest leaf within 100 um: SIGNOFF PASS rmap_target_eco (32 checks); 70 cells by sign-off (71 with a diode by the project); clock at ss 3.792 ns
30_clean_checkout_both_revisions,792b825,signoff,0.046,,0.031,,0,953063,clean checkout make signoff: base SIGNOFF PASS (30 checks; lock N/A) with run 28 final database and all own checks; ECO of 9b731c1 laid anew: SIGNOFF PASS rmap_target_eco (31 checks; lock N/A) and eco-checks incl. eco-check-clock pass; make views views-eco PASS 11 each; DEF and netlist equal run 29
31_designed_grid_and_direct_tree,415d568,route,0.142,0.00,0.035,0,0,,"designed grid (met4 92.92 um pitch with one pair per opening; met5 4.8 um to the die edges) and clock nodes at the parent held in the sinks' box: tree stage 3.693 ns at ss before balancing against 4.283 ns; no overflow at global route (setup -0.14 ns); detailed route clean in 52 min; routed clock at ss 3.595 ns, skew 0.653 ns on the flow extraction (tree stage 3.816 ns)"
31_designed_grid_and_direct_tree,d5071eb,route_repair,0.147,0.00,0.036,0,0,,repair round 49 min: clock trim removes nothing; trunks laid again; 225 diodes and 9 SRAM pin buffers (2 antenna nets left); clock on its extraction 3.654 ns at ss with skew 0.712 ns (over 0.7; earliest 2.942 ns in the south tree); hold round stops four times on DRT-1231 at range_limit[34]/RESET_B
32_eco_keeps_clock_wires,f7944d7,eco,0.051,,0.031,,0,,ECO on run 28's final with the clock nets held: 3646 of 3646 base clock nets keep their wires (run 29: 8 differ) and no trunk is laid again; 70 cells; sign-off 30 passed with ir and rebuilt failing on the feed points of the new grid; scan_balance of the floorplan check fails (chain 1 1992 flops)
33_clock_routed_first,f687eef,trial,,,,,0,,"clock nets routed first on run 28's 4_cts (met2 to met4) and held through the signal route: 4008 of 4008 clock nets kept, 0 violations; clock at ss 3.654 ns on clock-only routes and 3.859 ns with signals; 147 clock nets over the antenna ratio"
34_trunks_held_in_repair_rounds,0632964,signoff,0.152,0.00,0.055,0,0,936971,make signoff-base from run 31's detailed route (same SHA-256) with trunks held in repair/hold/antenna rounds and the clock passes removed; sign-off 30 passed and record failed on runs/signoff.csv of release 1.0 (wire length -3.7%; rows renewed by --record; second whole run SIGNOFF PASS 31 passed); clock check 3.598 ns at ss skew 0.656 ns; tree stage 3.811 ns; drop 0.247% both ends 0.672% west; check-current via4 0.606/0.836; PASS 15 views
35_eco_on_run34,0632964,eco,-0.284,,0.054,,0,937545,ECO on run 34's final: 57 cells (58 by eco_compare) none moved; 3183 of 3183 clock nets keep wires; scan_balance passes (chains 1 and 3 at 1991); sign-off slack fails at ss -0.284 ns u_window.state[6] to read_ahead_reserve (launch leaf late on the new tree); whole ECO sign-off not run
36_eco_flag_last_gate,f7fff25,eco,-0.093,,0.054,,0,937538,ECO on run 34's final with the flag's last gate an a21oi_1 on bit 0 of the free count's next state and antenna rounds judged on the whole block: antenna nets 1 to 0 (3 diodes); setup at ss -0.093 ns by the flow's extraction on bit 5 through three ECO gates; 60 cells by eco_compare; 151 other nets with other wires; sign-off not run
37_eco_flag_wide_last_gate,c6a025d,eco,-0.133,,0.054,,0,937564,last gate a2111oi on bits 0 4 and 5 (sized to a2111oi_4; needed -skip_pin_swap after ODB-0372); bit 0 hung on a tap buffer and the gate's rising output 0.737 ns; setup at ss -0.133 ns; not kept
38_eco_every_wire_held_trial,c6a025d,trial,,,,,0,,every unchanged base wire held in the ECO's routes (about 89000 nets) with 116 or 117 nets under new cells routed again: detailed routes converge to 0 violations but 21 then 16 removed nets left without wire; not kept
39_signoff_base_from_empty_folder,c6a025d,signoff,0.152,0.00,0.055,0,0,936971,make signoff-base in a clone whose build folder began empty: status 0 in 12023 s; every stage's database has run 34's SHA-256; SIGNOFF PASS rmap_target 30 passed (lock not applicable); scan-sim xcheck clock floorplan current checks pass
40_eco_wires_held_first_try,,eco,,,,,,,"ECO flag formed from the registered free count and a new flop reserve_armed (the enable of the cycle before); every li1 and met1 wire shape near a new cell blocked in placement and every unchanged wire held in the routes; stopped at check_placement (DPL-0033, 34300 cells over blocked sites) since the blockages were still in place"
41_eco_registered_count_wires_held,428d9f5,eco,0.153,0.00,0.055,,0,,"ECO RTL patch of 428d9f5, its layout code that commit's without the kept-pins filter; run 40 with the blockages removed before each placement check: detailed routes converge with 89119 nets held; 5 diodes; sign-off antenna passes and setup +0.15285 ns at ss on the base's own path (hold +0.055 ns at ff); 74 cells by eco_compare; 5 nets with their base pins routed again (new loads moved to nearer copies)"
42_eco_kept_pins_committed,428d9f5,signoff,,,,,,,"ECO layout of commit 428d9f5 on run 34: the 5 nets of run 41 keep their base pins but the incremental global route still routes them again (eco_compare fails on 5); whole ECO sign-off 31 passed and record failed (wire length 6.5704e6 against release 1.0 6.8247e6); logs lost with the machine, figures as noted"
43_eco_kept_wires_detached,a832afd,eco,0.147,,0.055,,,,"kept wires detached around the incremental global route (committed after the run, comments only changed): eco_compare passes (3183 of 3183 clock nets and 85947 of 85947 other nets keep their wires; 69 cells added); setup at ss and hold at ff by the flow; whole ECO sign-off outcome lost with the machine; not kept"
44_tree_stage_gap_analysis,,analysis,,,,,,,"STA on run 34 at ss with the tree stage estimate and sign-off SPEF spliced net by net: the 0.213 ns gap is trunk nets +0.132 (capacitance; the estimate misses the doubled spacing), balance-chain nets +0.068 (3.10 pF estimated against 1.05 pF extracted), later layout changes +0.018; both net groups at sign-off values give 3.562 ns at the tree stage (0.036 ns under sign-off); no flow stage run"
45_repaired_sequencer_first_layout,23541eb,cts,-1.267,-78.2,,,,,"make gds in a clone whose build folder began empty; 76848 cells; placement -0.22 ns; tree-stage repair left bready_hold at -1.267 ns at ss through the head mux, the start pick and two wire-buffer chains; hold term moved off the start pick (f840898); stopped in global route"
46_repaired_sequencer_bready_off_pick,f840898,global_route,-0.10,-0.23,0.05,0,,,make gds in the clone of run 45 with its build folder emptied; 76386 cells; tree stage -0.141 ns after repair; global route no overflow; stopped in detailed route when the failed-read case needed a funnel change (40ad60b)
47_repaired_funnel_empty_folder,40ad60b,route_repair,0.419,0.00,0.051,0,0,,make gds in a clone whose build folder began empty; 77383 cells; tree stage -0.292 ns after repair; global route no overflow; detailed route 0 violations; routed +0.419 ns setup at ss and +0.051 ns hold at ff by the flow; 200 antenna nets; repair round stopped on DRT-0053 in its detailed route; no sign-off run
48_repair_round_and_slew,c9b0bf9,final,0.421,0.00,0.051,0,0,950590,"run 47 taken on from its routes: repair round skips its no-change route (no DRT-0053), antenna rounds 200 to 22 to 3 to 1 nets; hold round sizes up the one driver over the slew limit after the antenna diodes (nand2_2 to nand2_4, 1.07 ns at ss); final 0 antenna nets, slew 0, setup +0.421 ns at ss and hold +0.051 ns at ff by the flow; GDS written; whole sign-off SIGNOFF PASS rmap_target 30 passed (--record); own checks pass but check_clock (skew 0.801 ns at ss against 0.7)"
50_first_class_fetch_empty_folder,5e03825,final,0.208,0.00,0.058,0,0,945474,"make place at 08b4028 then make gds feed-points at 5e03825 in a clone whose build folder began empty, about six hours; 77521 cells; placement -0.34 ns; tree stage -0.15 ns after repair (south trunk allowance 0.40 ns); global route -0.07 ns with no overflow; detailed route 0 violations in 100 min; repair round run again once on DRT-1231, antenna rounds 193 to 0 nets; final +0.208 ns setup at ss and +0.058 ns hold at ff by the flow, slew 0; whole sign-off SIGNOFF PASS rmap_target 30 passed (--record, DRC 3919 s); own checks pass, clock skew 0.373 ns at ss on sign-off's parasitics (run 48: 0.801), latest sink 3.615 ns"
51_eco_on_run50,be52573,final,0.208,0.00,0.058,0,0,946211,"make eco ECO_NUM_THREADS=4 on run 50's final database; 80 cells added (77 by sign-off, 3 antenna diodes besides), none moved (eco_compare PASS, 3392 of 3392 clock nets and 86981 of 86981 other nets keep their wires); scan shift 14158 flops, four-state, utilization and damaged-input checks pass; whole ECO sign-off SIGNOFF PASS rmap_target_eco 31 passed (--record, DRC 4447 s); eco-check-clock passes at every corner and mode (skew 0.373 ns at ss); views-eco PASS 15 views"
52_make_signoff_empty_folder,4822e38,final,0.208,0.00,0.058,0,0,,"make signoff NUM_THREADS=8 in a clean clone at 4822e38 whose build folder began empty at 15:34; synthesis, placement, tree, global route and detailed route databases have the SHA-256 of run 50's; repair round run again once on DRT-1231 as in run 50; repair, hold and final databases, final DEF and netlist equal run 50's; GDS equal but for its record dates; base whole sign-off passed every check to LVS and was in DRC when the session ended the run; ECO not laid"
