# per-net routing settings of laypnr, which flow/route.tcl and
# flow/power_eco.tcl reach through these procs

# nets are database nets; layers is one layer or a range such as met3-met4
proc keep_nets_on_layers {nets layers {max_length 0}} {
  set options [list -layers $layers]
  if {$max_length > 0} {
    lappend options -max_length $max_length
  }
  set_net_routing {*}$options [lmap net $nets {sta::db_to_sta_net $net}]
}

proc free_nets_of_layers {nets} {
  set_net_routing -reset [lmap net $nets {sta::db_to_sta_net $net}]
}

# detailed route with the named nets routed first, giving way last
proc route_nets_first {names args} {
  detailed_route {*}$args -first_nets $names
}
