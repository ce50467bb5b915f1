# capacitance per um as the route stage extracts it on this design (run R6), at 1.12 times the
# nominal rules at the slow corner and 0.88 at the fast one, as the specification's corners are;
# the platform's resistance stays, since its totals match the extraction on nets over 100 fF
foreach corner [sta::scenes] {
  # a stage that reads the slow library alone has one corner, named default
  set factor [dict get {default 1.12 slow 1.12 fast 0.88} $corner]

  # global-route estimate, per um of routed wire
  foreach {layer resistance capacitance} {
    Metal2 2.53519E-03 1.528E-04
    Metal3 1.54329E-03 1.632E-04
    Metal4 6.31424E-04 1.728E-04
    Metal5 6.84051E-04 1.994E-04
  } {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
  }

  # placement estimate, per um of Steiner tree
  set_wire_rc -corner $corner -signal -resistance 1.34E-03 -capacitance [expr {2.09E-04 * $factor}]
  set_wire_rc -corner $corner -clock -resistance 1.70E-03 -capacitance [expr {1.58E-04 * $factor}]
}
