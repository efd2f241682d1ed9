# ----------------------------------------------------------------------------
# layout_hooks.tcl : router's own commands called from the layout flow
# ----------------------------------------------------------------------------

# The detailed router takes set_routing_layers -clock as a guide only, and
# short trunk nets beside clock gates dropped to Metal2 and Metal3
proc hook_trunk_layers {nets} {
  if {[llength $nets]} {
    set_net_routing -layers Metal4-Metal5 $nets
  }
}
