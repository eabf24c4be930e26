# The platform's figures give Metal5 half of the capacitance that extraction
# finds over the macros and Metal2 six times its resistance, and count a via
# at 2 ohm where sign-off counts 20. The figures below are fitted to sign-off's
# extraction of run route-1 at the slow corner (runs/rc-1.rst), and are scaled
# by the capacitance factors that sign-off applies at the other corners.
set capacitance_scale {slow* 1.0 typ* 0.893 fast* 0.786}

foreach corner [sta::scenes] {
  set scale 1.0
  foreach {pattern factor} $capacitance_scale {
    if { [string match $pattern $corner] } {
      set scale $factor
    }
  }

  # routed layers, used by the global-route estimate
  # Metal1 carries no routes here, so it takes the rules' resistance and
  # Metal2's capacitance.
  foreach {layer resistance capacitance} {
    Metal1 0.69E-03 1.73E-04
    Metal2 0.44E-03 1.73E-04
    Metal3 0.44E-03 1.82E-04
    Metal4 0.44E-03 1.84E-04
    Metal5 0.44E-03 2.11E-04
  } {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr { $capacitance * $scale }]
  }

  # cuts, at sign-off's resistance
  foreach {via resistance} {
    Via1 20.0E-03
    Via2 20.0E-03
    Via3 20.0E-03
    Via4 20.0E-03
    TopVia1 4.0E-03
    TopVia2 2.2E-03
  } {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }

  # placement estimate
  # These are per um of Steiner length on nets of 300 um and more, so they
  # hold the routes' detour (1.15 on signal nets, 1.3 on the tree) and their
  # vias.
  set_wire_rc -corner $corner -signal -resistance 1.07E-03 -capacitance [expr { 2.27E-04 * $scale }]
  set_wire_rc -corner $corner -clock -resistance 1.08E-03 -capacitance [expr { 2.47E-04 * $scale }]
}

# Every session loads this file, so the clear and preset arcs are timed here
# too: the SDC that the flow's stages save keeps the constraints but drops the
# setting that the mode files make.
set ::sta_preset_clear_arcs_enabled 1
