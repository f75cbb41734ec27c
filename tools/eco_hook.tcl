# ==============================================================================
# eco_hook.tcl : router commands of its own for the metal-only ECO
# ==============================================================================

# keep_short: a length limit and a range of layers that the global and
# detailed routers keep to, and that route the net ahead of the others
proc keep_short {net length layers} {
  set_net_routing -max_length $length -layers $layers [get_nets $net]
}

# route_first_options: detailed_route options that route the given nets
# first, make the rest give way, and mend antennas with metal alone, so that
# no diode cell is added
proc route_first_options {nets} {
  return [list -first_nets $nets -bridge_antennas]
}

# balance_routed_clocks: the router's own evening-out of the built clock
# trees on the routed database, which reroutes and extracts each round and
# keeps a round only where a clock's skew improves without a new violation
proc balance_routed_clocks {max_skew route_options extract_options} {
  repair_clock_tree -max_skew $max_skew -route_args $route_options -extract_args $extract_options
}
