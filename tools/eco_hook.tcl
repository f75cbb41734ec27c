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
