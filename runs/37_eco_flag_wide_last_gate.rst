=================================================
37 ECO flag with three late bits in its last gate
=================================================

Run 36 left bit 5 of the free count's next state three gates from
``read_ahead_reserve``. This run put bits 0, 4 and 5 into one last gate,
an ``a2111oi_2`` (``A1`` bit 2, ``A2`` bit 0, ``B1`` bit 5, ``C1`` bit 4,
``D1`` the rest of the compare). A what-if on run 36's final parasitics,
with the gate added without wire, gave +0.066 ns for ``a2111oi_1``,
+0.108 ns for ``a2111oi_2`` and +0.117 ns for ``a2111oi_4``.

The first try stopped in the ECO's setup repair, which swapped two inputs
of the new gate and so tried to move a pin off a held base net::

   [ERROR ODB-0372] Attempt to disconnect iterm eco_reserve_u_last/B1 of dont_touch net _061548_

With ``-skip_pin_swap`` on that ``repair_timing`` the ECO was laid on run
34's base (``ECO_BUILD=build/rmap_v14_eco``, four threads, 27 minutes)::

   eco_layout: 1 new loads of _061543_ moved to eco_tap8 beside _068988_
   final: 0 nets over the antenna ratio
   final slow    setup  -0.133 ns  hold   0.351 ns  slew   0  cap   0

The gate sits at the mean of the four bits' drivers, more than 60 um from
bit 0's driver, so the ECO hung it on a tap buffer beside that driver, and
the repair sized the gate to ``a2111oi_4``, whose rising output behind its
four series PMOS devices takes 0.737 ns::

   0.009    0.236    0.425   14.947 v _068988_/X (sky130_fd_sc_hd__xor2_1)
   0.028    0.070    0.334   15.281 v eco_tap8/X (sky130_fd_sc_hd__buf_6)
   0.013    0.542    0.737   16.018 ^ eco_reserve_u_last/Y (sky130_fd_sc_hd__a2111oi_4)
                            -0.133   slack (VIOLATED)

The what-if had missed both the tap buffer and the wire. The run is worse
than run 36 (-0.093 ns), so its logic and the pin-swap option were not
kept; main holds run 36's ECO. Sign-off and the ECO checks were not run on
this layout. The layout picture is ``img/37_eco_routed.png``.

============================  ===========  ===========
Figure                        Run 36       Run 37
============================  ===========  ===========
Setup at ss (flow)            -0.093 ns    -0.133 ns
Last gate                     a21oi_1      a2111oi_4
Tap buffers                   8            9
============================  ===========  ===========
