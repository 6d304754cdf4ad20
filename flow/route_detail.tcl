# detailed routing

set timing_modes 1
set clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_stage routed_global

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# Signals stay on M2 to M7, since M8 and M9 carry the supply mesh.
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1
set markers [finish_routing]
puts "router markers left: $markers"

# The fill, the final views and the routed timing come after the ECO stage,
# which may still move cells.
save_stage routed
