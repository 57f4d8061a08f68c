# the router keeps the clock trunk on M6 and M7 by its own per-net layer range
foreach name $trunk_nets {
  set_net_routing -layers M6-M7 $name
}
