# the layout tool's own commands behind the functional ECO stage

# Opens an edit session on the routed design; edits made after it are
# followed by place_and_route_edits.
proc open_edits {} {
  follow_edits
}

# Places the cells that the edits added, routes the nets that they
# touched, globally and in detail, and closes the session. Cells that are
# locked stay where they are.
proc place_and_route_edits {} {
  set result [follow_edits -detailed \
    -route_args {-bottom_routing_layer M2 -top_routing_layer M7}]
  global_route -end_incremental
  return $result
}
