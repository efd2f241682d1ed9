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

# With timing weights the detailed router picks the layers of first nets by
# slack, and a trunk net took a Metal3 jog beside a reserved Metal5 track.
# Without them it keeps them to their guides' layers.
proc hook_detail_options {} {
  return {-no_timing}
}

# The partition's abstract closes its inside, but keeps 2 um at the edge in
# detail, so that the pins stay open. With -bloat_occupied_layers the edge
# detail is ignored. The edge shapes are written as they are: grown by 10,
# they reached the south end of every north pin, and the top's router broke
# Metal4 spacing there with a side jog into two pins at the end of a module.
proc hook_abstract_options {} {
  return {-bloat_factor 0 -edge_detail 2}
}

# Hold repair keeps slack in hand at ends that just meet the margin. On the
# extracted wires of the routed layout that padded 1,583 scan inputs for
# eight ends that missed; with ends that miss alone it took eight buffers.
proc hook_hold_options {} {
  return {-hold_missed_only}
}

# Setup repair weighs the area that a step of slack costs against the
# period, and stopped 0.2 ns short of the ECO stage's margin on the top
proc hook_area_per_period {ratio} {
  set_opt_config -area_per_period $ratio
}

# The top's stages repair at high effort: more rounds of setup repair, and
# new logic is placed again
proc hook_effort {level} {
  set_effort $level
}
