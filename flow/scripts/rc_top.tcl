# ==============================================================================
# rc_top.tcl : wire parasitics of the top for placement and routing estimates
# ==============================================================================

# The platform's values read long nets far lighter than sign-off's
# extraction. On run T13, a fit of the sign-off slow-corner wire capacitance
# of 16,767 routed nets against their global-route guide lengths per layer
# gave 1.24, 1.02, 1.36 and 2.5 times the platform's Metal2 to Metal5
# values, so the repair saw 0.13 pF where sign-off read 0.21 pF on the
# spine's 800 um nets. These are the fitted values at the slow corner.
# Sign-off takes its fast corner at 0.88 / 1.12 of the slow capacitance.

# Layer and via values per corner
# Only the corners of the session get values: the abstracts are written
# one corner a session (CORNERS=fast, slow or typ), and naming a corner that
# the session lacks stops it (STA-0107). The typical corner takes the
# nominal capacitance, 1 / 1.12 of the slow one.
set rc_scales {slow 1.0 typ 0.893 fast 0.786}
set rc_corners {slow fast}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    set rc_corners $::env(CORNERS)
}
foreach corner $rc_corners {
    if {![dict exists $rc_scales $corner]} {
        error "rc_top.tcl: no wire values for corner $corner"
    }
    set scale [dict get $rc_scales $corner]
    foreach {layer resistance capacitance} {
        Metal1  8.54576E-03  1.0E-10
        Metal2  2.53519E-03  2.10E-04
        Metal3  1.54329E-03  1.87E-04
        Metal4  6.31424E-04  2.27E-04
        Metal5  6.84051E-04  2.14E-04
    } {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * $scale}]
    }
    set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {2.10E-04 * $scale}]
    set_wire_rc -corner $corner -clock  -resistance 2.48603E-03 -capacitance [expr {1.80E-04 * $scale}]

    # Cut resistances as the sign-off extraction sets them
    foreach {via resistance} {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3} {
        set_layer_rc -corner $corner -via $via -resistance $resistance
    }
}
