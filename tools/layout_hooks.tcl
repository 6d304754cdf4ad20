# the layout tool's own commands behind the flow's hooks

# Tree options beyond OpenROAD's clock_tree_synthesis: no skew on purpose,
# since the schedule is built by hand, and at most 60 ps of clock-pin slew
# at SS.
proc tree_options {} {
  return {-max_skew 0 -max_sink_slew 60}
}

proc keep_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# router markers left after a last pass of repair
proc finish_routing {} {
  finish_route
}

# opens, dead ends and rings in the wiring, by metal alone
proc wiring_faults {} {
  check_wiring
}

# ECO on a routed design: repair on extracted parasitics, then route the
# touched nets again on the signal layers
proc repair_on_routes {args} {
  repair_routed_timing {*}$args \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
}
