# ==============================================================================
# corner_rc.tcl : wire parasitics of the slow and fast corners
# ==============================================================================

# Sign-off extracts the slow corner with the kit's maximum rules and the fast
# corner with its minimum rules, about 11% either side of the nominal values
# that the platform's layer settings follow. From the clock tree on, the
# estimates take the same spread. On run 13's tree this moved the latest sink
# at ss on global routes from 3.94 to 4.16 ns, against 4.43 ns in sign-off.
set corner_rc_scale {slow 1.11 fast 0.89}

# Platform values: capacitance in pF/um, resistance in kohm/um
set platform_layer_rc {
    li1   1.499e-04    7.176e-02
    met1  1.72375e-04  8.929e-04
    met2  1.36233e-04  8.929e-04
    met3  2.14962e-04  1.567e-04
    met4  1.48128e-04  1.567e-04
    met5  1.54087e-04  1.781e-05
}

foreach {corner scale} $corner_rc_scale {
    foreach {layer capacitance resistance} $platform_layer_rc {
        set_layer_rc -corner $corner -layer $layer \
            -capacitance [expr {$capacitance * $scale}] -resistance [expr {$resistance * $scale}]
    }
}
