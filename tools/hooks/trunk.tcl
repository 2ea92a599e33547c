# -----------------------------------------------------------------------------
# trunk.tcl : laypnr's own layer range for single nets
# -----------------------------------------------------------------------------

# The routers keep the trunk nets on the trunk layers only when each net is
# given its range with set_net_routing. The -clock range of
# set_routing_layers alone left their upright runs on Metal4.
proc keep_trunk_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}
