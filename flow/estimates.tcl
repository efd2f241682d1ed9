# ----------------------------------------------------------------------------
# estimates.tcl : clock trunk and via estimates at the clock tree stage
# ----------------------------------------------------------------------------

# Via resistance in kOhm a cut, as sign-off extracts it. The platform's
# 2 ohm left each pin stack of the clock trunk at a tenth of its value.
set_layer_rc -via Via1    -resistance 20.0E-3
set_layer_rc -via Via2    -resistance 20.0E-3
set_layer_rc -via Via3    -resistance 20.0E-3
set_layer_rc -via Via4    -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance  4.0E-3
set_layer_rc -via TopVia2 -resistance  2.2E-3

# Placement estimates price the trunk nets of a clock tree by the Metal4
# and Metal5 values, less 10 % of their capacitance, and ignore the trunk's
# double spacing. The platform's Metal5 capacitance is about 0.6 of what
# sign-off extracts on the trunk, so the top's registers read 0.34 ns early
# against the partitions' clock pins. The values are fitted to the extracted
# core_clk trunk of the release 1.0.1 top and scaled by corner as sign-off
# scales capacitance.
set trunk_metal5 {slow 1.44E-04 typ 1.29E-04 fast 1.13E-04}
foreach corner $::flow_corners {
  set scene [expr {[llength $::flow_corners] > 1 ? [list -corner $corner] : {}}]
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance [dict get $trunk_metal5 $corner] {*}$scene
}
