====================================================
36 ECO flag with the late bit in its last gate
====================================================

Run 35 missed setup at ss by 0.284 ns on the path from ``u_window.state[6]``
through the base gate ``_068988_`` (the ``xor2_1`` that computes bit 0 of the
read-ahead free count's next state) and two ECO gates (``o21a_1``, then
``nor4_4``) into ``read_ahead_reserve``. Synthesis of the new logic put
bit 0, the latest of the six bits, two gates from the register. The ECO
logic now writes the flag's last gate as a kit cell, an ``a21oi_1`` whose
``A2`` input is bit 0, and the rest of the compare in RTL ahead of its ``B1``
input (``eco/rmap_read_reserve.sv``). An elaboration error stops synthesis
if the reserve threshold is not 4, since the cut is made for that value. It
was seen to fail with the threshold set to 5::

   eco/rmap_read_reserve.sv:62:5: error: $error encountered: rmap_read_reserve: the flag's last gate is cut for RESERVE_PAGES = 4

A what-if on run 35's sign-off parasitics (OpenSTA in OpenROAD, the new
gate without wire) gave +0.078 ns for this gate against -0.284 ns.

The ECO's antenna rounds were also changed. They judged only the nets that
the ECO had rerouted, so run 35's ``net2655`` (a scan-enable net that gains
the new register's ``SCE`` pin without being rerouted whole) went unseen. Each
round now reads the whole block's ``check_antennas -verbose`` report, takes
the violating pins from the lines marked ``(VIOLATED)``, fails when their
count differs from the tool's ``Found N net violations`` line (seen to fail
on a copy of run 35's report with those lines removed: ``gives 0 violating
nets against the count '1'``), places a diode beside each such pin, and
stops the stage when violations remain after two diode rounds.

The ECO was laid on run 34's base (``make eco BUILD_DIR=build/rmap_v11
ECO_BUILD=build/rmap_v12_eco``, four threads, 30 minutes with the final
stage), with the ECO code that commit f7fff25 holds::

   eco_layout: 57 cells added, wires of 41 nets removed
   eco_layout: antenna round 1, 3 nets over the ratio: net2655 net8997 eco_reserve_tap2
   eco_layout: antenna round 2, 0 nets over the ratio:
   eco_layout: 3 diodes added
   final: 0 nets over the antenna ratio
   final slow    setup  -0.093 ns  hold   0.351 ns  slew   0  cap   0

The antenna net of run 35 is mended. Setup still misses at ss, now by
0.093 ns, on another bit. Bit 5 of the next state arrives at 14.90 ns and
passes three ECO gates (``nor3_2``, ``nand3_1``, then the new gate's ``B1``)::

   0.008    0.174    0.279   14.901 v _122582_/X (sky130_fd_sc_hd__xor2_1)
   0.011    0.369    0.360   15.261 ^ eco_reserve55/Y (sky130_fd_sc_hd__nor3_2)
   0.009    0.278    0.383   15.644 v eco_reserve57/Y (sky130_fd_sc_hd__nand3_1)
   0.008    0.322    0.403   16.046 ^ eco_reserveu_reserve_last/Y (sky130_fd_sc_hd__a21oi_1)
                             16.047   data arrival time
                            -0.093   slack (VIOLATED)

The latest arrivals at ss of the next-state bits at their base registers
are 15.02 ns (bit 0), 14.90 ns (bit 5), 14.64 ns (bit 4), 14.20 ns (bit 2),
14.14 ns (bit 3) and 14.02 ns (bit 1), so three bits come within 0.4 ns of
each other. The capture leaf of ``read_ahead_reserve`` is already among the
latest of ``clk`` near it (3.605 ns late-derated at 14.6 um); the later
ones are 240 um away and later by 0.045 ns at most.

``eco_compare.py`` on this layout::

   eco_compare: 60 cells added, 0 moved, 0 removed, 0 resized (60 of at most 250)
   eco_compare: 3183 of 3183 clock nets keep the base's wires, 2 leaves take new flops
   eco_compare: 151 of 85945 other nets with the base's pins and cells have other wires

The diode rounds reroute ``net2655`` and ``net8997`` whole, which adds to
the other nets that the router moved (117 in run 35). Sign-off's antenna and slack checks were run on it
(``signoff run signoff/rmap_target_eco.toml -D build=build/rmap_v12_eco -D
base=build/rmap_v11 --only antenna,slack``)::

   FAIL  antenna      1 of 2 items passed, 124 s
           fail pending/*: nothing fails under the pending row rmap_target_eco:antenna: remove the row
   OPEN  slack        41 of 42 items passed, 308 s
           fail setup/func/ss_100C_1v60: -0.092989 ns (at least 0), u_window.state[6]$_DFFE_PN0P_/Q to read_ahead_reserve$_DFF_PN0_/D; 1 of 28538 endpoints miss, by 0.09299 ns in all

No net breaks an antenna rule, so the antenna row left signoff/pending,
and sign-off's setup figure equals the flow's. The whole sign-off run and
the scan, four-state and clock checks were not run on this layout. The layout picture is
``img/36_eco_routed.png``.

============================  ===========  ===========
Figure                        Run 35       Run 36
============================  ===========  ===========
Setup at ss (flow)            -0.284 ns    -0.093 ns
Nets over the ratio           1            0
Cells added (eco_compare)     58           60
Other nets with other wires   117          151
============================  ===========  ===========
