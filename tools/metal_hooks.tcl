# ---------------------------------------------------------------------------
# metal_hooks.tcl : laypnr commands of the metal-only route
# ---------------------------------------------------------------------------

# Apart from pnr_hooks.tcl, which every stage's stamp holds, so that this
# hook reruns no stage of the levels

# Routing layers of chosen nets, as a range min-max, which global and
# detailed routing keep to but for the ways into pins
proc net_routing_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
