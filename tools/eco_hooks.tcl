# Layout tool options for metal-only changes

# Routing layers of single nets, which both routers keep to
proc net_routing_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
