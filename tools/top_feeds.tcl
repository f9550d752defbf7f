# Top bank feed settings of the layout tool

# Keep the bank feeds on the upper layers
foreach net $feed_nets {
  set_net_routing -layers $feed_layers $net
}
